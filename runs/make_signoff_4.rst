.. ===========================================================================
.. make_signoff_4.rst
.. Release 1.1.1 from a clean clone, CI and sign-off
.. ===========================================================================

==================================================
Release 1.1.1 from a clone without tags or history
==================================================

1 make signoff from a fresh clone
=================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh ``git clone
--no-tags --depth 1`` of commit e861081, with an empty build folder, an
empty home folder and no environment but the search path, beside the
locked limits. It rebuilt the base release 1.0.1 in place (its routed DEF
and netlist met eco/base_1.0.1.sha256), applied both patches under eco/
to a copy of the sources, ran the functional ECO, built the hand-off, ran
the whole sign-off command on the ECO's configuration
(signoff/icic_eco.toml) and then every project check. It exited 0 after
3,150 s. Lines of its output follow.

.. code-block:: text

   eco patch: 32 ends changed, 179 cells added, 76 removed, 32 pins connected again
   eco report: 205 cells added, 76 removed, 1 resized, 3 moved, 129779 unchanged; 205 nets new, 0 gone, 362 rerouted, ...
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 308 s
           note: survivor 8 (all): build/eco/src/rtl/out_port.sv:185: u_out.eligible[4] stuck at 1 ...
           note: survivor 10 (all): build/eco/src/rtl/cfg_regs.sv:234: u_cfg.ctx_q is never reset
           note: survivor 12 (all): build/eco/src/rtl/window_filter.sv:84: 'rounded > 17'sd32767' stuck at 0 ...
           note: survivor 96 (control): build/eco/src/rtl/cmac.sv:181: u_solver.u_cmac[0].wb_buf stuck at 0 ...
   PASS  frozen       7 of 7 items passed, 626 s
           note: placement: frozen.except allows 79 changes
   PASS  gatesim      24 of 24 items passed, 710 s
   PASS  rtl          7 of 7 items passed, 1581 s
           note: not a full proof: 566 of 53662 compare points rest on 20000 random cycles (u_eq.u_mac.prod_im[10], ...)
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icic_eco: 31 passed; not applicable: levels, faults, record
   check verdicts: PASS at the slow corner
   check verdicts: PASS at the fast corner
   Verdict: PASS, idle standard-cell power is 9.6% of full load, against at most 15%.
   check clocks: PASS at the slow corner
   check clocks: PASS at the fast corner
   reset check: PASS, 6 control outputs known after reset
   scan shift: PASS, 16 chains, 16726 flops
   PASS  signal wires           130722 of 130862 signal nets routed, on Metal1, Metal2, Metal3, Metal4, Metal5 ...
         no wire needed: 76 nets without pins, such as _001314_
         no wire needed: 64 unconnected outputs, such as _000042_ on u_txfifo_ram.u_macro A_DOUT[0]
   handoff sdc check func_slow: PASS, 4 clocks, 129 of 134 ports timed; ...
   make signoff: PASS

The lock item was judged and passed, since the locked limits lay beside
the clone. The goals of the ECO's configuration were met exactly: 205
cells added, 76 removed, 3 moved and 567 nets rerouted. The figures went
to runs/signoff.csv as the rows of icic_eco (commit a6e8fb0). The rows of
icic stay as run make_signoff_3 wrote them for the same layout under the
former configuration. The table compares the two.

=======================  =================  =================
Figure                   make_signoff_3     make_signoff_4
=======================  =================  =================
hold_slack_ns            0.0795             0.0795
synth_cells              113,557            113,557
cell_area_um2            2,096,980          2,096,980
power_mw                 115.324            115.324
wire_length_um           6,791,170          6,791,170
=======================  =================  =================

The project's clock check on the same layout gave, at the slow corner:

.. code-block:: text

   clk_core register skew                         0.153 ns  limit  0.000 to  0.600  met
   clk_core insertion                             2.326 ns  limit  0.000 to  3.000  met
   macro offset u_gs_b2.u_macro/A_CLK             1.211 ns  limit  0.800 to  1.500  met
   macro offset u_txfifo_ram.u_macro/A_CLK        1.144 ns  limit  0.800 to  1.500  met
   lnk_rx_clk insertion                           0.914 ns  limit  0.000 to  3.500  met

The check reports the macro offsets of the fast corner without judging
them, since the window is set at the slow corner. It gave, at the fast corner:

.. code-block:: text

   clk_core register skew                         0.104 ns  limit  0.000 to  0.600  met
   clk_core insertion                             1.072 ns  limit  0.000 to  3.000  met
   macro offset u_gs_a2.u_macro/A_CLK             0.508 ns  window 0.800 to 1.500 at the slow corner, not judged here
   macro offset u_rxfifo_ram.u_macro/B_CLK        0.472 ns  window 0.800 to 1.500 at the slow corner, not judged here
   lnk_rx_clk insertion                           0.377 ns  limit  0.000 to  3.500  met

A first attempt on commit baaf71e stopped at the layout, because the
Makefile took the flow's folder from the environment only. Commit e861081
gives it and the kit's folder defaults. A second attempt passed
``--record`` and ``--release`` together, and the sign-off command refused
the pair after the hand-off was built (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``). The run
above then started again from an empty build folder.

2 Release run
=============

The sign-off command's release run (``signoff run signoff/icic_eco.toml
--release -j 12``) ran in the same clone on commit a6e8fb0, which adds only
the recorded figures to e861081, with the build of the run above. It took
1,675 s and exited 0. The locked limits lay beside the clone, so the lock
item was judged, and the record check found all 18 figures within 2% of
runs/signoff.csv:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 2 s
   PASS  slack        36 of 36 items passed, 359 s
   PASS  mutants      2 of 2 items passed, 387 s
   PASS  frozen       7 of 7 items passed, 740 s
   PASS  lvs          11 of 11 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 1514 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS icic_eco: 32 passed; not applicable: levels, faults

It drew the same four survivors as the run above. The gate-level runs
include run pairing, with the receiver capacity case of run
bench_rx_capacity_1, on the synthesized and on the routed netlist
(items ``synth/test=pairing`` and ``final/test=pairing``), each passing
from four start states. Its figures follow.

=====================================  ==========================================
Item                                   Figure
=====================================  ==========================================
Setup, func, slow / typ / fast         +0.564 / +0.628 / +0.653 ns
Hold, func, slow / typ / fast          +0.270 / +0.163 / +0.080 ns
Setup, shift, every corner             0 ns at scan_lockup_8 (time borrowed)
Hold, shift, slow / typ / fast         +0.270 / +0.163 / +0.098 ns
Static IR drop, VDD / VSS              0.166% / 0.213% (limit 2.5%)
Power on the workload, typical         115.3 mW, 100% of pins annotated
Die, aspect                            6,496,360 um2 (3,224 x 2,015 um), 1.60
Synthesized cells                      113,557
Mutants                                27 of 30 caught, control 19 of 20
Coverage, lines / branches             98.2% / 97.4%
Gate-level runs                        24 of 24
Router violations, opens, shorts       0, 0, 0
ECO changes (goals)                    205 added, 76 removed, 3 moved, 567 nets rerouted
=====================================  ==========================================

The levels item has no hardened block to judge, and no fault is listed
for the faults item.

3 CI
====

``.ci/run`` ran in ``git clone --no-tags --depth 1`` of commit baaf71e
with an empty home folder and no environment but the search path, the
terminal type and the temporary folder. It passed in 1,602 s. Both steps
of the layout equivalence chain ended equivalent with exit status 0, the
first with the twelve macros compared at their pins and the second with
scan_en held at 0 (the checker's lines are quoted in tools/README.rst).
The first step is the patched RTL against its synthesis and the second the
synthesis against the routed netlist of the delivered layout. The early
check on the base's placement ended ``SIGNOFF PARTIAL`` with 4 passed and
the placement item not applicable, and the placement check passed 18 items
with the signal wire item not run, since a placement has no wires. The
route wire check on the delivered layout passed all 19. The rehearsal was
repeated in the same way on commit 2a772f9, which adds the records of this
run, and passed in 1,848 s with the same lines. A third rehearsal on commit
7bc34d2, with the mutant proofs and the documents of the release, passed
in 2,055 s. CI's whole time stays under an hour, so no step moved to
``make signoff``.

4 Layout
========

The hand-off of the run carries the routed netlists below, equal to those
of views/MANIFEST.rst. The routed netlist names the layout rather than the
GDS, whose header holds the time at which it was written.

===========  ================================================================
Layout file  SHA-256
===========  ================================================================
icic.v       b5921e704d478ec2b25c99e7d6aef282ec9e1475474f94d502ab792346e58eb8
icic_pg.v    3d0612ec0e39a482f70cb4133692205075c3c9fd552d4e704c8c9b7ac0027d75
===========  ================================================================
