.. ===========================================================================
.. make_signoff_6.rst
.. Release 1.3 from a clean clone, CI and sign-off
.. ===========================================================================

=======================================
Release 1.3 from a clone without tags
=======================================

1 Release run
=============

The release run judges the commit that holds this record and the figures
of section 2. Its result is added to this record once it has run.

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

The CI rehearsal of the release commit is added to this record once it
has run.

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
