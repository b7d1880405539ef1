.. ===========================================================================
.. signoff_full_1.rst
.. First whole sign-off run on the routed design
.. ===========================================================================

==============================
First whole sign-off run
==============================

The sign-off command ran every check on the layout that ``make final``
built at commit e60086f, in both modes at the slow, typical and fast
corners, on twelve cores in 31 minutes.

.. code-block:: text

   PASS  lock, design, bench, size, placement, structure, antenna, grid,
         coverage, crossings, macros, equiv, parasitics, corners,
         exceptions, constrained, clocks, sdc, gatesim, routing, power,
         ir, drc, lvs, rtl, goals
   FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over;
                      worst load_slew20453/X 300 fF (at most 300)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.63285 ns,
                      u_tracker_a.capture[1][51]$_DFF_P_/Q to
                      u_gs_a1.u_macro/A_DIN[59]; 82 of 32845 endpoints miss
   OPEN  mutants      25 of 30 caught (26 needed)
   ERROR record       runs/signoff.csv has no row for icic
   figures: power_mw=113.38 setup_slack_ns=-0.63285 hold_slack_ns=0.016132
            cell_area_um2=2.0704e+06 die_area_um2=6.724e+06

The failing paths run from the capture register of a coefficient store's
read data through the tracker's gain and slope update into the same
store's write data. The SRAM clock runs about 1.0 ns ahead of the
registers, which the read path needs, so these write paths lose that
time. The flow's own final report, with the kit's nominal extraction, read
them at -0.19 ns, and the sign-off extraction at maximum RC is about 12%
heavier. The load at 300 fF is a buffer that the repair after global route
left with 20% in hand against the same extraction gap. Both were fixed by
the ECO round of eco_1.rst. The record check needs a run with --record,
which the next whole run makes.
