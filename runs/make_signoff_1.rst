.. ===========================================================================
.. make_signoff_1.rst
.. make signoff from a clean clone, release 1.0.1
.. ===========================================================================

======================================
make signoff from a clean clone, 1.0.1
======================================

A fresh clone of commit 844a419, with an empty build folder and no step
run before, ran ``make signoff`` in one piece. It synthesized the RTL,
built the layout through both ECO rounds, built the hand-off, ran every
check of the sign-off command on twelve jobs and then the project checks.
It exited 0 after 5,122 s (85 minutes), of which the sign-off run took
2,952 s while other work shared the machine.

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 687 of 53662 compare points rest on 20000 random cycles
   PASS  record       18 of 18 items passed
   SIGNOFF PASS icic: 30 passed; not applicable: lock, frozen, levels, faults
   Verdict at the slow corner: PASS, worst lane lnk_rx_d[4] (fall edge), margin 0.434 ns.
   Verdict at the fast corner: PASS, worst lane lnk_rx_d[4] (fall edge), margin 0.892 ns.
   Verdict: PASS, idle standard-cell power is 9.6% of full load, against at most 15%.
   check clocks: PASS at the slow corner
   check clocks: PASS at the fast corner
   reset check: PASS, 6 control outputs known after reset
   scan shift: PASS, 16 chains, 16726 flops
   19 passed                                   (floorplan rules with the routed signal wires)
   handoff sdc check func_slow: PASS ... shift_fast: PASS
   make signoff: PASS

The lock check had nothing to compare in the clone, which has no locked
limits beside it. Every figure that runs/signoff.csv records came out
equal (record check, 18 of 18), among them setup slack +0.564 ns (func,
slow), hold slack +0.089 ns (shift, fast), power 115.3 mW and the die of
6,496,360 um2. Static IR drop read 0.213% of VDD.

=======================================  =================  =================
Figure                                   runs/signoff.csv   make_signoff_1
=======================================  =================  =================
Setup slack, func, slow (ns)             +0.564             +0.564
Hold slack, every mode and corner (ns)   +0.0888            +0.0888
Power, typical (mW)                      115.275            115.275
Synthesized cells                        113,514            113,514
Wire length (um)                         6,775,930          6,775,931
=======================================  =================  =================

Broken input
============

In the work tree a budget in views/icic_func.sdc was changed from 3.7 to
3.9 ns, and ``make signoff`` ran with the routed layout given
(HANDOFF_LAYOUT) and the sign-off command limited to the rebuilt check
(SIGNOFF_ONLY=rebuilt). The rebuilt check found the view unequal to the
one built, every project check still ran and passed, and the target
exited 2 after 1,124 s:

.. code-block:: text

   FAIL  rebuilt      10 of 11 items passed, 2 s
   SIGNOFF FAIL icic (not signed off): 0 passed; failed: rebuilt; not run: lock, design, ...
   handoff sdc check shift_fast: PASS, 1 clocks, 128 of 134 ports timed; ...
   sign-off command: SIGNOFF FAIL icic (not signed off): 0 passed; failed: rebuilt; ...
   make signoff: FAIL
   make: *** [Makefile:157: signoff] Error 1

The view was then restored. Before this release the same verdict ended
with exit 0, because the target discarded the sign-off command's status.

Release run
===========

The sign-off command's release run (``--release``) ran in the same clone
on commit 844a419, after ``make signoff``, on twelve jobs in 2,953 s,
and exited 0:

.. code-block:: text

   PASS  rebuilt, design, bench, coverage, size, placement, structure,
         antenna, grid, macros, crossings, equiv, mutants, parasitics, electrical,
         slack, corners, exceptions, constrained, clocks, sdc, gatesim, power,
         routing, ir, lvs, rtl, drc, goals, record
   N/A   lock (no locked limits beside the clone), frozen, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS icic: 30 passed; not applicable: lock, frozen, levels, faults

Not run here: the typical corner of the hand-off SDC check. CI runs on the
release commit that carries this record, and the README gives its result.
