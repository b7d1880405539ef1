.. ===========================================================================
.. signoff_full_3.rst
.. Whole sign-off run on the final floorplan
.. ===========================================================================

=========================
Third whole sign-off run
=========================

The sign-off command ran every check, with ``--record``, on the layout that
``make views`` built at commit 2941bfd (nested macro columns, fitted wire
values, the func ECO round, which changed no cell, and the shift-mode hold
round), with the hand-off views of that commit, on twelve jobs in
24 minutes.

.. code-block:: text

   PASS  lock, rebuilt, design, bench, size, placement, structure, grid,
         antenna, coverage, macros, equiv, parasitics, electrical, corners,
         slack, mutants, constrained, exceptions, clocks, sdc, gatesim,
         power, routing, ir, lvs, drc, rtl, goals
   FAIL  crossings    4 of 6 items passed
   N/A   frozen, levels, faults, record (16 figures written)
   figures: setup_slack_ns=0 hold_slack_ns=0.088754
   SIGNOFF FAIL icic (not signed off): 29 passed; failed: crossings

The crossing check failed on the configuration, not on the design. The
scan stitching of this layout puts ``u_lnk_rx.fall_frame_q`` ahead of the
lockup latch ``scan_lockup_8``, where the earlier layout had a lane flop,
so the listed crossing ``u_lnk_rx.fall_d_q*`` matched nothing and the
frame flop's crossing was unlisted. The entry now names every falling-edge
capture flop of the receiver (commit 035115c), and the release run
release_1 judges it again.

The figures of this run follow.

=====================================  ==========================================
Item                                   Figure
=====================================  ==========================================
Setup, func, slow / typ / fast         +0.564 / +0.628 / +0.653 ns
Hold, func, slow / typ / fast          +0.270 / +0.163 / +0.089 ns
Setup, shift, every corner             0 ns at scan_lockup_8 (time borrowed)
Hold, shift, slow / typ / fast         +0.270 / +0.163 / +0.089 ns
Port skew of clk_core registers        0.063 ns
Static IR drop, VDD / VSS              0.166% / 0.213% (limit 2.5%)
Power on the workload, typical         115.3 mW, 100% of pins annotated
Die, aspect                            6,496,360 um2 (3,224 x 2,015 um), 1.60
Synthesized cells, registers           113,514, 16,726
Mutants                                27 of 30 caught, control 19 of 20
Coverage, lines / branches             98.1% / 97.2%
Router violations, DRC, LVS            0, 0, clean (258,915 instances)
=====================================  ==========================================

The recorded figures replaced those of signoff_full_2 in runs/signoff.csv.
