.. ===========================================================================
.. make_signoff_6.rst
.. Release 1.3 from a clean clone, CI and sign-off
.. ===========================================================================

=======================================
Release 1.3 from a clone without tags
=======================================

1 Release run
=============

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh ``git clone
--no-tags --depth 1`` of commit ed75a70, with an empty build folder, an
empty home folder and no environment but the search path, the terminal
type and the temporary folder, beside the locked limits. It synthesized
the RTL, built the layout to the timing round (7_eco), built the hand-off,
ran the whole sign-off command on signoff/icic.toml with the release bars
and then every project check. It exited 0 after 2,467 s, and its routed
DEF has the SHA-256 of the work tree's (3d29fc0e...), so the layout
rebuilds exactly from the committed files. Lines of its output follow.

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 15 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  slack        36 of 36 items passed, 265 s
   PASS  mutants      2 of 2 items passed, 371 s
   PASS  gatesim      24 of 24 items passed, 701 s
   PASS  power        4 of 4 items passed, 823 s
   PASS  ir           2 of 2 items passed, 976 s
   PASS  lvs          11 of 11 items passed, 1170 s
   PASS  drc          3 of 3 items passed, 1206 s
   PASS  rtl          7 of 7 items passed, 1323 s
           note: not a full proof: 591 of 50755 compare points rest on 20000 random cycles ...
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS icic: 31 passed; not applicable: frozen, levels, faults
   check verdicts: PASS at the slow corner
   check verdicts: PASS at the fast corner
   Verdict: PASS, idle standard-cell power is 12.2% of full load, against at most 15%.
   check clocks: PASS at the slow corner
   check clocks: PASS at the fast corner
   reset check: PASS, 6 control outputs known after reset
   scan shift: PASS, 16 chains, 15910 flops
   PASS  utilization            62.4% (1953242 of 3128896 um2 free; target 62 +- 1, ...)
   spare check: PASS, 2547 spare cells (153 flops) keep their master, place and tie-offs
   handoff sdc check func_slow: PASS, 4 clocks, 129 of 134 ports timed; ...
   handoff sdc check shift_fast: PASS, 1 clocks, 85 of 134 ports timed; ...
   make signoff: PASS

The frozen item has nothing to judge, since release 1.3 carries no ECO,
the levels item has no hardened block, and no fault is listed for the
faults item. The lock item was judged, so the locked testbench is the one
that ran. The record item found all 18 recorded figures of section 2
within 2%, and the project's pending list, which holds the two missed
power targets as project rows, did not stop the release bars.

2 Figures
=========

The table gives the figures of the layout, from the sign-off report of
the recording run of section 3.

=====================================  ==========================================
Item                                   Figure
=====================================  ==========================================
Setup, func, slow / typ / fast         +0.796 / +0.769 / +0.750 ns
Setup, func, slow, register ends       +0.905 ns
Hold, func, slow / typ / fast          +0.104 / +0.063 / +0.003 ns
Setup, shift, slow / typ / fast        +6.779 / +7.959 / +8.576 ns
Hold, shift, slow / typ / fast         +0.078 / +0.028 / +0.003 ns
Static IR drop, VDD / VSS              0.127% / 0.111% (limit 2.5%)
Power on the workload, typical         72.3 mW, 100% of pins annotated
Die, aspect                            6,400,000 um2 (3,200 x 2,000 um), 1.60
Synthesized cells                      109,711
Registers                              15,757, and 153 spare flops in the layout
Mutants                                26 of 30 caught, control 20 of 20
Coverage, lines / branches             98.2% / 97.4%
Gate-level runs                        24 of 24
Router violations, opens, shorts       0, 0, 0
=====================================  ==========================================

The worst func setup end at every corner is a transmit lane (lnk_tx_d[3]),
and the worst register end at the slow corner is
u_solver.u_cmac[1].op_cpd_q[16]. Hold in both modes at the fast corner is
set by scan paths, the worst from spare_grid_8_5_flop_0 into the scan
input of u_solver.u_cmac[0].taps_q[0][0][30]. The power goal of 72.3 mW
is met by 0.05 mW. The rtl check rests 591 of 50,755 compare points of
the equalizer's multiplier on random cycles.

The project's clock check gave, at the slow corner:

.. code-block:: text

   clock clk_core          15802 registers  arrival  2.451 to  2.683 ns  mean  2.619  skew  0.232
   clk_core register skew                         0.232 ns  limit  0.000 to  0.600  met
   clk_core insertion                             2.683 ns  limit  0.000 to  3.000  met
   macro offset u_sym_b0.u_macro/A_CLK            1.130 ns  limit  0.800 to  1.500  met
   macro offset u_gs_b0.u_macro/A_CLK             1.294 ns  limit  0.800 to  1.500  met
   lnk_rx_clk insertion                           0.916 ns  limit  0.000 to  3.500  met

It gave, at the fast corner:

.. code-block:: text

   clk_core register skew                         0.151 ns  limit  0.000 to  0.600  met
   clk_core insertion                             1.165 ns  limit  0.000 to  3.000  met
   lnk_rx_clk insertion                           0.383 ns  limit  0.000 to  3.500  met

The macro offsets of the fast corner, 0.440 to 0.540 ns, are printed and
not judged. The link skew report gives a worst margin of 0.718 ns at the
slow corner and 0.889 ns at the fast corner, both at lnk_tx_d[4], and the
receive lanes' worst margin is 0.797 ns (slow) and 1.031 ns (fast). The
idle power report gives 54.201 mW of standard cells at full load, 20.327
mW of it in the clock tree and 0.360 mW in the spare cells, and an idle
share of 12.2%. With the macro estimate of 4.479 mW the hand-off's
full-load figure is 58.7 mW.

The table of recorded figures compares this release with release 1.2.

=======================  =================  =================
Figure                   make_signoff_5     make_signoff_6
=======================  =================  =================
setup_slack_ns           0.744              0.750
hold_slack_ns            0.0145             0.0033
synth_cells              109,711            109,711
cell_area_um2            2,001,410          2,030,750
power_mw                 70.189             72.253
wire_length_um           6,577,260          6,621,020
=======================  =================  =================

3 Recording run
===============

``make signoff SIGNOFF_ARGS=--record`` ran in the work tree with the
sources of commit 88ad7eb, whose views/ held the views of this layout, and
wrote the figures of icic to runs/signoff.csv. Its documents were being
edited, and CI's step list gained the spare check during the run. It took
1,987 s and ended as below.

.. code-block:: text

   PASS  goals        12 of 12 items passed
   sign-off command: SIGNOFF PASS icic: 30 passed; not applicable: frozen, levels, faults, record
   check verdicts: PASS at the slow corner
   check verdicts: PASS at the fast corner
   Verdict: PASS, idle standard-cell power is 12.2% of full load, against at most 15%.
   check clocks: PASS at the slow corner
   check clocks: PASS at the fast corner
   reset check: PASS, 6 control outputs known after reset
   scan shift: PASS, 16 chains, 15910 flops
   PASS  utilization            62.4% (1953242 of 3128896 um2 free; target 62 +- 1, scan in, before tree and repair)
   PASS  signal wires           127502 of 127566 signal nets routed, on Metal1, Metal2, Metal3, Metal4, Metal5 ...
   spare check: PASS, 2547 spare cells (153 flops) keep their master, place and tie-offs
   handoff sdc check func_slow: PASS, 4 clocks, 129 of 134 ports timed; ...
   handoff sdc check shift_fast: PASS, 1 clocks, 85 of 134 ports timed; ...
   make signoff: PASS

The record item has nothing to judge in a recording run. The goals item
judged the release targets that are figures of the run: func setup at
the slow corner of at least +0.70 ns, shift setup above 0, hold of at
least 0, power of at most 72.3 mW and the derived die.

4 CI
====

``.ci/run`` ran with an empty home folder and no environment but the
search path, the terminal type and the temporary folder in a clone
without tags of commit ed75a70, the release commit, beside the release
run of section 1. It passed in 956 s ("CI time: 956 s"), against the aim
of 30 minutes. The equivalence checker proved the synthesized netlist
equal to the RTL and the layout's netlist equal to the synthesized one,
register by register with the spare flops tied (Tools, section 6). The
early, placement and spare checks passed, and the routed layout gave the
sign-off slack of the recording run:

.. code-block:: text

   201 passed, 3 xfailed in 20.37s
   PASS  mutants      2 of 2 items passed, 197 s
   18 passed, 1 not run: signal wires
   spare check: PASS, 2547 spare cells (153 flops) keep their master, place and tie-offs
   19 passed
   figures: wire_length_um=6.621e+06 period_ns=9.259 setup_slack_ns=0.75044 hold_slack_ns=0.003343
   CI time: 956 s

5 Layout
========

The hand-off of the run carries the routed netlists below, equal to those
of views/MANIFEST.rst, so the views and the integration tables of this
release are those of this layout. Its routed DEF has the SHA-256
3d29fc0e2c4c... in the work tree.

===========  ================================================================
Layout file  SHA-256
===========  ================================================================
icic.v       cae503a207844f6ac3dec75c8938608172480c33de69a98c80c9dd5725e5ffad
icic_pg.v    033763f229628986ddce097069e717c4bee511050038719f0ddca28ee8ca52a4
===========  ================================================================

6 Not checked
=============

The macro offsets at the fast corner are not judged. DRC ran without the
kit's extra rules and without density, as the sign-off command runs a
release of this size, and the macros are black boxes to DRC and LVS. The
block is not a filled chip, so density is left to the chip's fill. The
rtl check rests 591 compare points of the equalizer's multiplier on
random cycles, and run mutant_proofs_3 proves the multiplier unit by unit
outside the check. Survivor 32 is proved only in part (run
mutant_proofs_4). The clock-tree and standard-cell power targets of the
release are missed (run layout_2).
