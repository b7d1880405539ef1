.. ===========================================================================
.. place_num_macs_3.rst
.. Placement of the three-unit netlist
.. ===========================================================================

=============================
Placement at three CMAC units
=============================

The netlist of 112,544 cells placed on the plan's floorplan in about two
minutes on four threads, with scan flops swapped in and 16 chains of 997
to 1,008 flops stitched by location.

Before repair the worst setup path ran from the solver's carrier counter
through the read address of the coefficient store (a division by three in
the tracker's read service) to the enable of u_gs_a2's macro, at the west
edge, 3.89 ns short. Repair after placement closed it and every other
path:

========================  =========  =========
Figure                    Before     After
========================  =========  =========
WNS (ns)                  -3.885     +0.181
TNS (ns)                  -337.1     0
Violating endpoints       555        0
========================  =========  =========

The hold figure (-0.59 ns at the RX FIFO's data pins) is taken with ideal
clocks and is left to the clock tree and its repair.

The floorplan check passes every item but utilization, which is 56.7%
against the target of 62% (tolerance 5 points): the die width is set by
the north row of four coefficient macros, so at 1.6:1 the core cannot
shrink, and the three-unit netlist does not fill it. The item stands in
signoff/pending until the outline is recomputed at RTL freeze.

Not run here: clock tree, routing, and the fast corner.
