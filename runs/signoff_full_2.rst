.. ===========================================================================
.. signoff_full_2.rst
.. Whole sign-off run on the ECO layout
.. ===========================================================================

==========================
Second whole sign-off run
==========================

The sign-off command ran every check, with ``--record``, on the layout of
``make eco-layout`` at commit db7f97e, on eight cores in 33 minutes.

.. code-block:: text

   PASS  lock, design, bench, size, placement, coverage, structure, grid,
         antenna, crossings, equiv, macros, parasitics, electrical, slack,
         corners, exceptions, clocks, constrained, sdc, gatesim, power,
         routing, ir, drc, lvs, rtl, goals
   OPEN  mutants      25 of 30 caught (26 needed), on the pending list
   N/A   frozen, rebuilt, levels, faults, record (figures written)
   figures: setup_slack_ns=0 hold_slack_ns=0.016128 power_mw=113.38
            cell_area_um2=2.0707e+06 synth_cells=112555
   SIGNOFF OPEN icic (not signed off): 28 passed; open: mutants

=====================================  ==========================================
Item                                   Figure
=====================================  ==========================================
Worst setup, func, slow                +0.0017 ns, u_tracker_a.st3[11] to
                                       u_gs_a2.u_macro/A_DIN[16]
Worst hold                             +0.016 ns (shift, fast)
Port skew of clk_core registers        0.183 ns (limit 0.5)
Static IR drop, VDD / VSS              0.155% / 0.163% (limit 2.5%)
Power on the workload, typical         113.4 mW, 100% of pins annotated
=====================================  ==========================================

Only the mutant count stands open in the command's verdict. The project's
own open items (utilization and the fast-corner macro clock offset) are in
signoff/pending, and runs/signoff.csv holds this run's figures for the
record check.
