.. ===========================================================================
.. place_num_macs_10.rst
.. Placement of the ten-unit netlist
.. ===========================================================================

=============================
Placement at ten CMAC units
=============================

The ten-unit netlist (192,006 cells) was placed on the plan's floorplan,
3,280 x 2,050 um with twelve macros. Its cells took 97.9% of the free core
(3,376,141 of 3,447,053 um2), so legalization moved cells by up to 443 um
and the operand registers of u_cmac missed by 3.82 ns. A later netlist of
199,258 cells stopped in global placement (GPL-0301, 103.7% of the free
rows). At 62% the ten-unit design would need a die of about 8.7 mm2,
above the 7 mm2 outline.

A five-unit trial placed at 65.1% and met setup after placement repair. The
three-unit netlist that the sizing rule gives placed at 56.7% (see
place_num_macs_3.rst).
