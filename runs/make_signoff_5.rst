.. ===========================================================================
.. make_signoff_5.rst
.. Release 1.2 from a clean clone, CI and sign-off
.. ===========================================================================

=======================================
Release 1.2 from a clone without tags
=======================================

1 Release run
=============

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh ``git clone
--no-tags --depth 1`` of commit a7098bc, with an empty build folder, an
empty home folder and no environment but the search path, the terminal
type and the temporary folder, beside the locked limits. It synthesized
the RTL, built the layout to the timing round (7_eco), built the hand-off,
ran the whole sign-off command on signoff/icic.toml with the release bars
and then every project check. It exited 0 after 2,436 s, and
its routed DEF has the SHA-256 of the work tree's (c0251a46...). Lines of
its output follow.

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 10 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  slack        36 of 36 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  mutants      2 of 2 items passed, 377 s
           note: survivor 8 (all): rtl/out_port.sv:185: u_out.eligible[4] stuck at 1 ...
           note: survivor 10 (all): rtl/cfg_regs.sv:234: u_cfg.ctx_q is never reset
           note: survivor 12 (all): rtl/window_filter.sv:84: 'rounded > 17'sd32767' stuck at 0 ...
           note: survivor 32 (all): rtl/window.sv:126: u_tracker_b.prog_pos[4] inverted in 'trk_pos != '0', ...
   PASS  gatesim      24 of 24 items passed, 771 s
   PASS  power        4 of 4 items passed, 904 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  lvs          11 of 11 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 1281 s
   PASS  rtl          7 of 7 items passed, 1406 s
           note: not a full proof: 581 of 50755 compare points rest on 20000 random cycles (u_eq.u_mac.prod_im[10], ...)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS icic: 31 passed; not applicable: frozen, levels, faults
   check verdicts: PASS at the slow corner
   check verdicts: PASS at the fast corner
   Verdict: PASS, idle standard-cell power is 12.5% of full load, against at most 15%.
   check clocks: PASS at the slow corner
   check clocks: PASS at the fast corner
   reset check: PASS, 6 control outputs known after reset
   scan shift: PASS, 16 chains, 15757 flops
   PASS  utilization            59.5% (1919782 of 3224780 um2 free; target 62 +- 1, ...)
   PASS  pin sides              134 signal pins on their sides, clear of the macros
   PASS  signal wires           127403 of 127467 signal nets routed, on Metal1, Metal2, Metal3, Metal4, Metal5 ...
   19 passed
   handoff sdc check func_slow: PASS, 4 clocks, 129 of 134 ports timed; ...
   handoff sdc check shift_fast: PASS, 1 clocks, 85 of 134 ports timed; ...
   sign-off command: SIGNOFF PASS icic: 31 passed; not applicable: frozen, levels, faults
   make signoff: PASS

The frozen item has nothing to judge, since release 1.2 carries no ECO,
the levels item has no hardened block, and no fault is listed for the
faults item. The lock item was judged, so the locked testbench of release
1.1.1 is the one that ran. The goals item judged the release targets that
are figures of the run, with the power goal at 81.1 mW, 90% of the
reconciled baseline of run power_baseline_1.

2 Figures
=========

The table gives the figures of the layout, from the sign-off report of
the recording run of section 3. The release run measured the same
layout, and its record check found all 18 recorded figures within 2%.

=====================================  ==========================================
Item                                   Figure
=====================================  ==========================================
Setup, func, slow / typ / fast         +0.790 / +0.758 / +0.744 ns
Setup, func, slow, register ends       +0.885 ns
Hold, func, slow / typ / fast          +0.140 / +0.063 / +0.014 ns
Setup, shift, slow / typ / fast        +6.902 / +7.981 / +8.566 ns
Hold, shift, slow / typ / fast         +0.140 / +0.063 / +0.014 ns
Static IR drop, VDD / VSS              0.114% / 0.110% (limit 2.5%)
Power on the workload, typical         70.2 mW, 100% of pins annotated
Die, aspect                            6,496,360 um2 (3,224 x 2,015 um), 1.60
Synthesized cells                      109,711
Registers                              15,757
Mutants                                26 of 30 caught, control 20 of 20
Coverage, lines / branches             98.2% / 97.4%
Gate-level runs                        24 of 24
Router violations, opens, shorts       0, 0, 0
=====================================  ==========================================

The worst func setup end at every corner is a transmit lane (lnk_tx_d[4]),
and the worst register end at the slow corner is
u_solver.u_setup.op_b_q[0][11]. Shift setup is set by scan_in[8] into
u_lnk_tx.fwd_q, the head of chain 8, and hold in both modes at the fast
corner by the scan input of u_solver.u_cmac[0].w0_q[59]. The rtl check
rests 581 of 50,755 compare points of the equalizer's multiplier on
random cycles.

The project's clock check gave, at the slow corner:

.. code-block:: text

   clock clk_core          15649 registers  arrival  2.528 to  2.822 ns  mean  2.720  skew  0.294
   clk_core register skew                         0.294 ns  limit  0.000 to  0.600  met
   clk_core insertion                             2.822 ns  limit  0.000 to  3.000  met
   macro offset u_gs_a2.u_macro/A_CLK             1.156 ns  limit  0.800 to  1.500  met
   macro offset u_gs_b1.u_macro/A_CLK             1.308 ns  limit  0.800 to  1.500  met
   lnk_rx_clk insertion                           1.150 ns  limit  0.000 to  3.500  met

It gave, at the fast corner:

.. code-block:: text

   clk_core register skew                         0.158 ns  limit  0.000 to  0.600  met
   clk_core insertion                             1.199 ns  limit  0.000 to  3.000  met
   lnk_rx_clk insertion                           0.472 ns  limit  0.000 to  3.500  met

The macro offsets of the fast corner, 0.435 to 0.538 ns, are printed and
not judged, since the window is set at the slow corner. The link skew
report gives a worst margin of 0.194 ns at the slow corner and 0.792 ns at
the fast corner, both at lnk_rx_d[6] (falling edge). The idle power report
gives 52.491 mW of standard cells at full load, 18.968 mW of it in the
clock tree, and an idle share of 12.5%. With the macro estimate of 4.479
mW the hand-off's full-load figure is 57.0 mW.

3 Recording run and views
=========================

``make signoff SIGNOFF_ARGS=--record`` ran in the work tree with the
sources of commit 714dd4d and wrote the figures of icic to
runs/signoff.csv. The sign-off command ended ``SIGNOFF FAIL icic (not
signed off): 29 passed; failed: rebuilt``, because views/ still held the
views of the layout of section 4, and every project check passed. ``make
views`` and ``make layout-image`` then rebuilt the views and the picture,
and commit a7098bc holds them with the figures. The release run of section
1 judged that commit from a clean clone.

4 Earlier layouts of this release
=================================

``make signoff SIGNOFF_ARGS=--record`` in a clone without tags of commit
070c69f took 2,767 s. The sign-off command ended SIGNOFF PASS with 30
passed, but the floorplan check held the utilization to 62 +- 1% and read
59.5%, since release 1.2 keeps the die of release 1.1.1 for a netlist of
969 fewer registers. Commit 3f5db5c accepts the lower figure on that die
alone (block specification, section 9.2), and the check was seen to fail
with the die doubled. ``make signoff SIGNOFF_ARGS=--release`` on the same
layout in a clone without tags of commit 5637b67 then passed in 2,435 s
with ``SIGNOFF PASS icic: 31 passed; not applicable: frozen, levels,
faults`` and every project check.

That layout placed its pins anew in the regions of the floorplan. Its
integration tables showed 58 of the 134 signal pins away from their place
in release 1.1.1, by up to 136.3 um (scan_in[8]), so a chip floorplan made
for release 1.1.1 would not have taken it. The flow now fixes every signal
pin where release 1.1.1 has it (commit 714dd4d), and the pins of the new
abstract equal those of release 1.1.1. The table compares the two
layouts.

=====================================  ==================  ==================
Quantity                               Pins placed anew    Kept pinout
=====================================  ==================  ==================
Func setup, slow, every end            +0.828 ns           +0.790 ns
Func setup, slow, register ends        +0.854 ns           +0.885 ns
Shift setup, slow                      +7.364 ns           +6.902 ns
Hold, worst mode and corner            +0.017 ns           +0.014 ns
clk_core skew / insertion, slow        0.224 / 2.829 ns    0.294 / 2.822 ns
Worst link lane margin, slow           0.115 ns            0.194 ns
Clock tree power, full load            21.061 mW           18.968 mW
Standard-cell power, full load         54.614 mW           52.491 mW
Sign-off power on the workload         72.3 mW             70.2 mW
Idle share                             11.9%               12.5%
=====================================  ==================  ==================

The table of recorded figures compares this release with release 1.1.1.

=======================  =================  =================
Figure                   make_signoff_4     make_signoff_5
=======================  =================  =================
setup_slack_ns           0.564              0.744
hold_slack_ns            0.0795             0.0145
synth_cells              113,557            109,711
cell_area_um2            2,096,980          2,001,410
power_mw                 115.324            70.189
wire_length_um           6,791,170          6,577,260
=======================  =================  =================

5 CI
====

``.ci/run`` ran with an empty home folder and no environment but the
search path, the terminal type and the temporary folder in a clone
without tags of commit 3f5db5c, whose layout placed its pins anew, and
passed in 866 s ("CI time: 866 s"), against the aim of 30 minutes. The
rehearsal was repeated in the same way on commit cd24f6a, which holds the
kept pinout and the records of this run. It passed in 1,061 s, with both
steps of the layout equivalence chain equivalent, the early and placement
checks passed and the routed layout at the sign-off slack of the release
run:

.. code-block:: text

   201 passed, 3 xfailed in 18.97s
   PASS  mutants      2 of 2 items passed, 190 s
   18 passed, 1 not run: signal wires
   19 passed
   figures: wire_length_um=6.5773e+06 period_ns=9.259 setup_slack_ns=0.74404 hold_slack_ns=0.014481
   CI time: 1061 s

6 Layout
========

The hand-off of the run carries the routed netlists below, equal to those
of views/MANIFEST.rst, so the views and the integration tables of this
release are those of this layout. Its routed DEF has the SHA-256
c0251a46ce06... in the work tree.

===========  ================================================================
Layout file  SHA-256
===========  ================================================================
icic.v       ffcfc694a03e3f81a8e0833ebf3850a751cc5d22e7e8aaf8437a113a647eae71
icic_pg.v    e02b86c83f02d1f26c32fcc8339458da220c2db8ea0b9181bb66ff456ccc39ac
===========  ================================================================

7 Not checked
=============

The macro offsets at the fast corner are not judged. DRC ran without the
kit's extra rules and without density, as the sign-off command runs a
release of this size, and the macros are black boxes to DRC and LVS. The
rtl check rests 581 compare points of the equalizer's multiplier on random
cycles, and run mutant_proofs_3 proves the multiplier unit by unit outside
the check. Survivor 32 is proved only in part (run mutant_proofs_4).
