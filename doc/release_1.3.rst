.. ===========================================================================
.. release_1.3.rst
.. Release notes of version 1.3
.. ===========================================================================

==========================
ETAWAH-ICIC release 1.3
==========================

1 Release
=========

Release 1.3 lays out the RTL of release 1.2 on a smaller die, derived for
the specification's utilization of 62 +- 1%, with spare cells for later
changes in metal alone and clock trees that follow their plans. The RTL,
the testbench and the function are those of release 1.2. The die and the
pins changed, so a chip floorplan made for release 1.2 must be changed:
the integration notes list every signal pin's place in both releases.
``make signoff`` in a clone without tags ends SIGNOFF PASS, and the
release run ends SIGNOFF PASS with the lock judged (run make_signoff_6).
The design review table lists the findings of the review of release 1.2
as L1 to L7 and those of the reading of this release's plan as P1 to P5.

2 Targets
=========

The table gives the targets of this release against release 1.2. Sign-off
gives the slack, the die and its own power on the workload. The project's
reports give the register ends, the clock trees, the receive lanes and
the power groups at the typical corner on the full-load window of 5,000
cycles.

=================================================  ==================  ======================  ==================
Figure                                             1.2                 Target                  1.3
=================================================  ==================  ======================  ==================
Utilization, scan in, before tree and repair       59.5%               62 +- 1%                62.4%
Die, aspect                                        6.496 mm2, 1.60     about 6.40 mm2, 1.6     6.400 mm2, 1.60
Spare cells                                        none                as derived              2,547 (33,460 um2)
Func setup, slow, register and macro ends          +0.885 ns           +0.79 ns or more        +0.905 ns
Func setup, slow, every end with the link ports    +0.790 ns           +0.70 ns or more        +0.796 ns
Shift setup, slow                                  +6.902 ns           above 0, no latch       +6.779 ns
Hold, both modes and every corner                  +0.014 ns           0 ns or more            +0.003 ns
clk_core insertion, slow                           2.822 ns            2.70 ns at most         2.683 ns
Worst receive lane margin, slow                    0.194 ns            0.40 ns or more         0.797 ns
Clock-tree power, full load                        18.968 mW           19.5 mW at most         20.327 mW (missed)
Standard-cell power, full load                     52.491 mW           54.0 mW at most         54.201 mW (missed)
Sign-off power_mw on the workload                  70.2 mW             72.3 mW at most         72.25 mW
Idle to full-load ratio                            12.5%               15% at most             12.2%
=================================================  ==================  ======================  ==================

Two targets are missed. Five layouts gave 20.2 to 21.1 mW of clock-tree
power: run b without size-16 trunk repeaters, run c with them (the
release), run p1 with neither the repeaters nor the spare flops on their
unit gates (both changes at once), run p2 with the spare flops on bank
gates and run p3 with half the spare flops. The one layout that met the
standard-cell target, p1, missed the insertion target (run layout_2,
section 3). The spare flops' clock pins take 0.348 mW, which the power
report counts with the registers, not with the clock tree, and the
tree's power moves by up to 0.9 mW with its buffer sizes and sinks (run
layout_3). Both stand on the project's pending list. Section 7 corrects
the cause that an earlier version of these notes gave.

Every locked limit still holds. The clk_core skew is 0.232 ns at the slow corner (limit
0.6 ns), the SRAM clocks lead by 1.130 to 1.294 ns (0.8 to 1.5 ns), the
lnk_rx_clk insertion is 0.916 ns (3.5 ns), the link windows pass at both
corners with a worst margin of 0.718 ns (lnk_tx_d[4], slow), and IR drop
(0.127%), DRC, LVS and antennas are clean. The die of 6.400 mm2 meets the
outline goals. The bench's cycles are those of release 1.2 (56,096 and
56,370). The sign-off power of 72.253 mW meets its goal of 72.3 mW by
0.05 mW.

3 Changes
=========

The table lists the changes.

====================  ==================================================================================
Item                  Change
====================  ==================================================================================
Die (L1, P2)          3,200 x 2,000 um, derived for 62% with the spares. The pair channels keep 102 um,
                      the single channel takes 64.2 um and the link gap 184.7 um
Floorplan check       Holds 62 +- 1% on every die, and fails on release 1.2's placement
Pins                  Placed anew in the specification's regions, each group in data-flow order and
                      each forwarded clock in the middle of its lanes. The kept-pinout list is gone
Spare cells (P1, P4)  153 groups of tied gates and one scan flop each, dense at the link units and
                      the solver's fetch control, a grid elsewhere, held by a check to their first state
Receive clock (L2)    A tree of its own below the receive mux, each capture flop one cell below it
clk_core tree (L3)    Size-8 root cell with a size-16 buffer at the pin, size-16 trunk repeaters,
                      the gates' cost and the setup that skew costs in the plan
Timing round          Ends that the hold repair leaves get delay cells of their own
One pass (L7)         Every load is proved to carry at most one pass (run one_pass_1)
Records (L4, L5, L6)  Every figure names its run, survivor 32's limits are listed in full, and
                      three banners are cut below ten words
====================  ==================================================================================

4 Pin moves
===========

The pins were placed anew on a die that is 24 um narrower and 15 um
lower. The integration notes (section 2.3) give
each pin's place in releases 1.2 and 1.3 and the distance between them.
The script measures each pin's centre from the south-west
corner of each die, and 129 of the 134 signal pins moved, by up to 298 um
(clk_core). The five that kept their place are car_in_data[0] and the
transmit lanes lnk_tx_d[0], lnk_tx_d[1], lnk_tx_d[2] and lnk_tx_d[6].

5 Building the releases
=======================

Release 1.3 builds with ``make layout`` from this tree. Release 1.2 builds
from commit a7098bc, and releases 1.0.1, 1.1 and 1.1.1 from commit
3d64816, as the README says. No tag or history is needed, except that the
integration tables read release 1.2's abstract from commit a7098bc.

6 Open items and known limits
=============================

* Clock-tree power (20.327 mW) and standard-cell power (54.201 mW) miss
  the release targets of 19.5 and 54.0 mW, as section 2 gives.
* The clk_core insertion meets its target by 0.017 ns, less than the
  tree builder's scatter between layouts of equal merit.
* Mutant 32 survives the mutants check (26 of 30 caught against a bar of
  26). Its proof leaves out the items that the README lists.
* Sign-off's rtl check rests 591 of 50,755 compare points, those of the
  equalizer's multiplier, on random cycles.
* The SRAM capture and port registers in the pin channels have no spare
  group within 150 um, and no metal-only change has been tried. The
  project's timing round cannot make one, since it places fill again.
* Within a chip hierarchy a timer applies the SDC views' budgets at the
  leaf pins inside the block (run handoff_sdc_2).
* The frame pattern of release 1.1 does not work with a partner die of
  release 1.0 or 1.0.1.

7 Corrections
=============

Two commits of this release that are marked as tool changes also changed
other files. Commit 0d71125 changed formal/formal.mk, two formal scripts
(register_cone.py and window_ready_compare.py) and runs/runs.rst beside
the unit synthesis script. Commit 17c443c changed flow/config.mk,
flow/cts.tcl, flow/post_cts.tcl, flow/scan_stitch.tcl and
scripts/checks.mk beside the tools folder, and so carried the spare flops'
tree rules and the spare check's first make target. The content of both
is part of release 1.3 as built, and later commits keep tool changes
apart.

The figures of sections 2 and 3 come from the recording run of
make_signoff_6 on the sources of commit 88ad7eb, not from its release
run, which built the same routed DEF (SHA-256 3d29fc0e...) in a clone
without tags of commit ed75a70.

An earlier version of section 2 blamed the clock-tree miss on the spare
flops' clock pins. Those pins are in the register group of the power
report, and the clock-tree group holds only the tree's cells and wires
(run layout_3, section 2). Run b, run c without the size-16 trunk
repeaters, draws 21.013 mW in the tree and 54.954 mW in the standard
cells, more than the release, with an insertion of 2.916 ns.
