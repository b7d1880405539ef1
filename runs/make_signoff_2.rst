.. ===========================================================================
.. make_signoff_2.rst
.. make signoff from a clean clone, release 1.1
.. ===========================================================================

====================================
make signoff from a clean clone, 1.1
====================================

A fresh clone of commit ecf3089 (release 1.1, the RTL change and the ECO
stage), with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--record`` in one piece. It rebuilt the layout of release
1.0.1 from the sources of tag v1.0.1, synthesized this RTL, ran the
functional ECO and its change report, built the hand-off, ran every check
of the sign-off command with ``--record`` on twelve jobs and then the
project checks. It exited 0 after 5,818 s (97 minutes), while CI ran on
the same machine.

The rebuilt base repeated the work tree's rounds exactly (0 and 95 cells
added, 0 and 9 resized), and the ECO repeated run eco_function_1: 29 ends
changed, 113 cells copied, 69 removed; 137 added, 1 resized and 69 removed
after repair.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS icic: 30 passed; not applicable: lock, levels, faults, record
   Verdict at the slow corner: PASS, worst lane lnk_rx_d[4] (fall edge), margin 0.430 ns.
   Verdict at the fast corner: PASS, worst lane lnk_rx_d[4] (fall edge), margin 0.890 ns.
   Verdict: PASS, idle standard-cell power is 9.6% of full load, against at most 15%.
   check clocks: PASS at the slow corner
   check clocks: PASS at the fast corner
   reset check: PASS, 6 control outputs known after reset
   scan shift: PASS, 16 chains, 16726 flops
   19 passed                                   (floorplan rules with the routed signal wires)
   handoff sdc check func_slow: PASS ... shift_fast: PASS
   make signoff: PASS

The record check is not judged in a run that records. The figures went to
runs/signoff.csv (commit d578d53). The lock check had nothing to compare
in the clone; ``signoff lock`` in the work tree gives LOCK PASS.

The table compares the figures with those of release 1.0.1
(make_signoff_1).

=======================================  =================  =================
Figure                                   1.0.1              1.1
=======================================  =================  =================
Setup slack, func, slow / typ / fast     +0.564 / +0.628 /  +0.564 / +0.628 /
(ns)                                     +0.653             +0.653
Hold slack, worst (ns)                   +0.0888 (shift)    +0.0786 (func,
                                                            fast)
Synthesized cells                        113,514            113,683
Cell area (um2)                          2,095,759          2,096,380
Wire length (um)                         6,775,931          6,783,448
Power, typical (mW)                      115.275            115.316
Static IR drop, worst                    0.213%             0.213%
Coverage, lines / branches               98.1% / 97.2%      98.2% / 97.4%
Mutants caught (all / control)           27 of 30 / 19 of   27 of 30 / 19 of
                                         20                 20
Link skew, worst lane margin, slow       0.434 ns           0.430 ns
=======================================  =================  =================

The frozen check against the base's routed DEF gave cells_added 137,
cells_removed 69, cells_resized 1, cells_moved 2 and nets_rerouted 410
(the 137 new nets and 273 of the base's), with the base's ports, pins,
pin order, outline and clock tree unchanged. The worst hold slack of the
layout is now that of the transmitter's frame register, +0.079 ns at the
fast corner (run eco_function_1 gives +0.080 ns with the project's
extraction), above the 0.03 ns margin of the ECO's repair.

Release run
===========

The sign-off command's release run (``--release``) ran in the same clone
after ``make signoff``, on commit d578d53, which adds only the tools'
notes and the recorded figures to ecf3089, on twelve jobs in 2,650 s,
and exited 0. Its record check found all 18 figures within their bounds:

.. code-block:: text

   PASS  rebuilt, design, bench, coverage, size, placement, structure, antenna,
         grid, macros, crossings, mutants, parasitics, electrical, corners,
         slack, equiv, exceptions, constrained, clocks, sdc, gatesim, frozen,
         power, routing, ir, lvs, drc, rtl, goals
   PASS  record       18 of 18 items passed, 0 s
   N/A   lock (no locked limits beside the clone), levels, faults
   SIGNOFF PASS icic: 31 passed; not applicable: lock, levels, faults

CI (``.ci/run``, a fresh clone of commit dfd4ad1, which adds only the
tools' notes to ecf3089, with an empty home folder) passed in 3,039 s.
That clone carried the repository's tags. The project's CI, whose clone
has none, stopped on the same tree after 343 s, where the base release was
taken from its tag:

.. code-block:: text

   git archive v1.0.1 | tar -x -C build/release_base
   fatal: not a valid object name: v1.0.1

The base has since been rebuilt from committed files (run make_signoff_3).

Not run here: the typical corner of the hand-off SDC check.
