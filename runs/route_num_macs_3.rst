.. ===========================================================================
.. route_num_macs_3.rst
.. Clock tree, routing and GDS of the three-unit design
.. ===========================================================================

================================
Clock tree, routing and GDS
================================

The placed three-unit design was taken through the clock tree, global and
detailed routing, fill and the GDS merge. On eight threads the stages took
2 s (floorplan), 27 s (placement), 43 s (clock tree), 35 s (global route),
10 s (detailed route) and 15 s (GDS merge).

The flow's own timing after each stage, in ns (TNS 0 where not given):

====================  ==========  =========  ==========  =========
Stage                 Slow setup  Slow hold  Fast setup  Fast hold
====================  ==========  =========  ==========  =========
Clock tree, before    -0.32       -0.80      +0.76       -0.38
Clock tree, repaired  +0.49       +0.21      +0.75       +0.10
Global route          +0.65       +0.21      +0.74       +0.10
Final, extracted      +0.69       +0.15      +0.73       +0.06
====================  ==========  =========  ==========  =========

Four problems were found and fixed on the way:

- The 640 read-capture registers sat 250 to 775 um from their SRAM pins,
  against 100 um in the specification, and caused the global-route
  overflow beside u_sym_b1. They are now placed beside their pins, at most
  43 um away.
- The first detailed route left 28,335 markers, all on the grid: single
  Via4 cuts on 2 um Metal5 straps (the rule needs two) and 33 TopVia1
  shorts beside the TX FIFO. The core Metal5 straps are now 1.2 um wide and
  keep 10 um from every macro. The grid then had no marker.
- Two pins read 316 fF at sign-off (limit 300). A second load repair after
  global route with a 20% margin, and timing repair between, cleared them.
- Global route overflowed on 13 to 17 edges with the floorplan's 30% layer
  reserve; 0.25 on Metal2 and Metal3 and 0.15 on Metal4 and Metal5 leave a
  single track on 3 to 5 edges at macro pin corners, where detailed routing
  finds free tracks.

The sign-off command on this layout passed slack (setup +0.416 ns slow,
+0.739 typical, +0.728 fast; hold +0.183, +0.140, +0.035), electrical,
clocks (skew 0.19 ns, port skew 0.07 ns, clock slew 52 ps), routing,
antenna, placement, macros and grid. The clock tree reached 2.43 ns
insertion and 0.155 ns spread at the slow corner, and the SRAM clock pins
1.03 to 1.14 ns ahead of the mean register arrival.

Not run on this layout: DRC, LVS, IR drop, power, equivalence, crossings.
The netlist was synthesized before the last two RTL fixes (the tracker's
progress count and the transmitter's test-mode clear), so the layout was
built again for the whole sign-off run (signoff_full_1.rst).
