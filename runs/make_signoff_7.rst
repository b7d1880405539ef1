.. ===========================================================================
.. make_signoff_7.rst
.. Release 1.3.1 from a clean clone, CI and sign-off
.. ===========================================================================

=========================================
Release 1.3.1 from a clone without tags
=========================================

1 Release run
=============

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh ``git clone
--no-tags --depth 1`` of commit 638cd45, with an empty build folder, an
empty home folder and no environment but the search path, the terminal
type and the temporary folder, beside the locked limits. It synthesized
release 1.3's RTL, built its layout to the timing round (7_eco),
synthesized the patched RTL, made the counter clear in metal, built the
change's hand-off, ran the whole sign-off command on
signoff/icic_1.3.1.toml with the release bars and then every project
check on the changed layout. It exited 0 after 3,268 s. Its release 1.3
DEF has the SHA-256 of release 1.3 (3d29fc0e...) and its changed DEF that
of the work tree (f4276f98...), so the change rebuilds exactly from the
committed files. Lines of its output follow.

.. code-block:: text

   metal ECO rules: PASS, no violation
   metal ECO antennas: PASS, no net breaks a rule
   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  bench        16 of 16 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 164 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 367 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 412 s
   PASS  frozen       8 of 8 items passed, 660 s
   PASS  gatesim      24 of 24 items passed, 1130 s
   PASS  power        4 of 4 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1372 s
   PASS  lvs          11 of 11 items passed, 1652 s
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  rtl          7 of 7 items passed, 1886 s
           note: not a full proof: 579 of 50755 compare points rest on 20000 random cycles ...
   PASS  goals        17 of 17 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS icic_1.3.1: 32 passed; not applicable: levels, faults
   check verdicts: PASS at the slow corner
   check verdicts: PASS at the fast corner
   Verdict: PASS, idle standard-cell power is 12.3% of full load, against at most 15%.
   check clocks: PASS at the slow corner
   check clocks: PASS at the fast corner
   reset check: PASS, 6 control outputs known after reset
   scan shift: PASS, 16 chains, 15910 flops
   PASS  utilization            62.4% (1953242 of 3128896 um2 free; target 62 +- 1, ...)
   spare check: PASS, 2547 spare cells (153 flops) keep their master and place, 159 used as the map says and the rest their tie-offs
   handoff sdc check func_slow: PASS, 4 clocks, 129 of 134 ports timed; ...
   handoff sdc check shift_fast: PASS, 1 clocks, 85 of 134 ports timed; ...
   metal ECO check: PASS, 327 nets changed as the map says, all else identical
   make signoff: PASS

The frozen item compared the changed layout with the clone's own release
1.3 DEF and found the base layers, pins, outline, clock tree and the
layers above Metal5 unchanged. The levels item has no hardened block, and
no fault is listed for the faults item. The lock item was judged, so the
locked testbench is the one that release 1.3 runs; the patched bench ran
from the change's copy. The record item found all 18 recorded figures of
section 2 within 2%. The pending list holds only the project's two missed
power targets of release 1.3, which the change keeps.

2 Figures
=========

The table gives the figures of the changed layout, from the sign-off
report of the recording run of section 3, and the project's clock, link
and power reports of the same run.

=====================================  ==========================================
Item                                   Figure
=====================================  ==========================================
Setup, func, slow / typ / fast         +0.796 / +0.769 / +0.750 ns
Setup, func, slow, register ends       +0.815 ns
Hold, func, slow / typ / fast          +0.104 / +0.063 / +0.003 ns
Setup, shift, slow / typ / fast        +6.783 / +7.960 / +8.577 ns
Hold, shift, slow / typ / fast         +0.078 / +0.028 / +0.003 ns
Static IR drop, VDD / VSS              0.127% / 0.112% (limit 2.5%)
Power on the workload, typical         72.3 mW, 100% of pins annotated
Die, aspect                            6,400,000 um2 (3,200 x 2,000 um), 1.60
Synthesized cells                      109,433
Registers                              15,757, and 153 spare flops in the layout
Mutants                                26 of 30 caught, control 20 of 20
Coverage, lines / branches             98.2% / 97.4%
Gate-level runs                        24 of 24
Router violations, opens, shorts       0, 0, 0
=====================================  ==========================================

The worst func setup end at every corner is a transmit lane (lnk_tx_d[3]),
as in release 1.3. The worst register end at the slow corner is now a
counter, u_cfg.hdr_errors_q[6], on the clear path from the write strobe
through spares of group grid_1_2, at +0.815 ns. Hold in both modes at
the fast corner is set by the scan path of release 1.3 from
spare_grid_8_5_flop_0 into the scan input of
u_solver.u_cmac[0].taps_q[0][0][30], whose cells and wiring the change
keeps. Power on the workload is 72.282 mW against the goal of 72.3 mW.
The synthesized cells are those of the patched RTL, against which equiv
and rtl judged the layout netlist. The goals item judged cells added,
removed, moved and resized at 0 and nets rerouted at the map's 327.

The project's clock check on the changed layout, with the hand-off's
extraction, gave at the slow corner:

.. code-block:: text

   clock clk_core          15802 registers  arrival  2.451 to  2.683 ns  mean  2.619  skew  0.232
   clk_core register skew                         0.232 ns  limit  0.000 to  0.600  met
   clk_core insertion                             2.683 ns  limit  0.000 to  3.000  met
   macro offset u_txfifo_ram.u_macro/A_CLK        1.130 ns  limit  0.800 to  1.500  met
   macro offset u_gs_b0.u_macro/A_CLK             1.294 ns  limit  0.800 to  1.500  met
   lnk_rx_clk insertion                           0.916 ns  limit  0.000 to  3.500  met

It gave at the fast corner:

.. code-block:: text

   clk_core register skew                         0.151 ns  limit  0.000 to  0.600  met
   clk_core insertion                             1.165 ns  limit  0.000 to  3.000  met
   lnk_rx_clk insertion                           0.383 ns  limit  0.000 to  3.500  met

The macro offsets of the fast corner are printed and not judged. The link
skew report gives a worst margin of 0.719 ns at the slow corner and 0.889
ns at the fast corner, both at lnk_tx_d[4]. The idle power report gives
54.230 mW of standard cells at full load, 20.341 mW of it in the clock
tree, and an idle share of 12.3%. With the macro estimate of 4.479 mW the
hand-off's full-load figure is 58.7 mW.

The table of recorded figures compares this release with release 1.3.

=======================  =================  =================
Figure                   make_signoff_6     make_signoff_7
=======================  =================  =================
setup_slack_ns           0.750              0.750
hold_slack_ns            0.0033             0.0033
synth_cells              109,711            109,433
cell_area_um2            2,030,750          2,030,750
power_mw                 72.253             72.2819
wire_length_um           6,621,020          6,673,950
=======================  =================  =================

3 Recording run
===============

``make signoff SIGNOFF_ARGS=--record`` ran in the work tree at commit
bb8e280, with no file changed during the run, and wrote the figures of
icic_1.3.1 to runs/signoff.csv (commit 638cd45). ``make signoff`` now
signs off release 1.3.1: it rebuilds the change in metal and its
hand-off, runs the whole sign-off command on signoff/icic_1.3.1.toml and
then the project's checks on the changed layout. The run took 2,590 s
and ended as below.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 696 s
   PASS  antenna      1 of 1 items passed, 175 s
   PASS  rtl          7 of 7 items passed, 1801 s
   PASS  goals        17 of 17 items passed, 0 s
   sign-off command: SIGNOFF PASS icic_1.3.1: 31 passed; not applicable: levels, faults, record
   check verdicts: PASS at the slow corner
   check verdicts: PASS at the fast corner
   Verdict: PASS, idle standard-cell power is 12.3% of full load, against at most 15%.
   check clocks: PASS at the slow corner
   check clocks: PASS at the fast corner
   reset check: PASS, 6 control outputs known after reset
   scan shift: PASS, 16 chains, 15910 flops
   PASS  signal wires           127661 of 127725 signal nets routed, on Metal1, Metal2, Metal3, Metal4, Metal5 ...
   spare check: PASS, 2547 spare cells (153 flops) keep their master and place, 159 used as the map says and the rest their tie-offs
   handoff sdc check func_slow: PASS, 4 clocks, 129 of 134 ports timed; ...
   handoff sdc check shift_fast: PASS, 1 clocks, 85 of 134 ports timed; ...
   metal ECO check: PASS, 327 nets changed as the map says, all else identical
   make signoff: PASS

The record item has nothing to judge in a recording run. The reset check
ran on the patched RTL, the scan shift on the changed layout's netlist.
An earlier recording run at commit c505e07, on the layout whose halo was
made of whole-track blockages, ended SIGNOFF FAIL on the antenna check
alone (three nets) and make signoff FAIL; its row was not kept, and run
eco_clear_2 gives the fix.

4 CI
====

``.ci/run`` ran with an empty home folder and no environment but the
search path, the terminal type and the temporary folder in a clone
without tags of commit 638cd45, the release commit, beside the release
run of section 1, and passed in 1,111 s ("CI time: 1111 s") against the
aim of 30 minutes. It rebuilt release 1.3's routed DEF (3d29fc0e...) and
the changed DEF (f4276f98...) byte for byte, ran the patched bench, and
proved the change's layout netlist equal to the patched synthesis:

.. code-block:: text

   metal ECO rules: PASS, no violation
   metal ECO antennas: PASS, no net breaks a rule
   metal ECO check: PASS, 327 nets changed as the map says, all else identical
   spare check: PASS, 2547 spare cells (153 flops) keep their master and place, 159 used as the map says and the rest their tie-offs
   changed layers: 9 (Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5) over 327 nets
   Verdict: EQUIVALENT (register by register, scan_en = 0, test_mode = 0)
   CI time: 1111 s

Commit 42591d4 then changed the stage's rule check to OpenROAD's
drt::check_drc and the tools' notes. CI ran again in a clone without tags
of it, in the same way, and passed in 1,206 s with the same changed
DEF.

5 Layout
========

The hand-off of the run carries the routed netlists below, equal to those
of views/1.3.1/MANIFEST.rst, so the views and the integration tables of
this release are those of this layout. Its changed DEF has the SHA-256
f4276f985d78... in the work tree.

===========  ================================================================
Layout file  SHA-256
===========  ================================================================
icic.v       d44a658df87cd3ed4571a4cf52aeed4fd2e79129db43ace92f29c4a4a6a5ef0f
icic_pg.v    35966e8597e40dd4916b4ac7d6228ec295db4929cc59b2f3cb08be0e7d29d053
===========  ================================================================

6 Not checked
=============

The macro offsets at the fast corner are not judged. DRC ran without the
kit's extra rules and without density, as the sign-off command runs a
design of this size, and the macros are black boxes to DRC and LVS. The
rtl check rests 579 compare points of the equalizer's multiplier on
random cycles. No bench run places a link event in the cycle of a
clear. Release 1.3's open items and limits stand.
