.. ===========================================================================
.. floorplan_columns.rst
.. Macro columns weighed at placement and global route
.. ===========================================================================

================================================
Floorplan: macro columns at the 62% outline
================================================

The first floorplan put four coefficient macros in a north row of
3,260 um, wider than the 3,198 um core of the 62% outline, and split each
branch's coefficient stores between that row and the band edge, where the
worst setup paths ended. Each branch now keeps its five 1024x64 macros in
a column on its own side (A west, B east), pin edges facing shared pin
channels, with the FIFOs on the south edge on either side of the link gap
(TX FIFO west, since it takes branch A's carriers, RX FIFO east, since it
feeds branch B). Two column orders were weighed, both from the south edge
(``flow/macro_place.tcl``, MACRO_ARRANGEMENT):

* stacked: sym0 MX, pair channel, sym1 R0, gs0 MX, pair channel, gs1 R0,
  gs2 MX, single channel under the north edge.
* nested: the same up to gs1, then a single channel and gs2 R0 at the
  north edge, so that the three coefficient stores face two neighbouring
  channels.

Runs were made on the netlist of commit e47df0d (die 3,200 x 2,000 um,
utilization 62.5% and 62.6%), each to global route on four threads,
nominal wire RC, slow corner, func mode.

Channel track use
=================

A pair channel carries the buses of two macros: 64 read data, 64 write
data, 10 address bits and three enables each, 282 nets. A nested pair
channel is 97 um deep (stacked: 87 um). Its horizontal layers are Metal3
(0.42 um pitch, 0.25 kept for detailed routing) and Metal5 (straps every
52.92 um), about 370 tracks at its mouth, so the buses alone take three
quarters of the mouth. Metal5 over the macros adds about 700 tracks per
macro height. The mouth therefore leaves little for logic placed there.

Runs
====

The table gives each trial. Overflow is the global router's last figure;
WNS and TNS are after the repair at global route.

================================  ==========  =========  =========  ==========
Trial                             Order       Overflow   WNS (ns)   TNS (ns)
================================  ==========  =========  =========  ==========
1 columns only                    nested      1,009      -5.214     -321.1
1 columns only                    stacked     810        -0.663     -4.4
2 soft blockages, channel layers  nested      1,746      +0.406     0
2 soft blockages, channel layers  stacked     2,333      +0.238     0
3 soft blockages                  nested      6          +0.515     0
3 soft blockages                  stacked     125        +0.359     0
================================  ==========  =========  =========  ==========

In trial 1 the overflow sat at the mouths of the coefficient channels
(x 2,300 to 2,500 um, y 1,100 to 1,200 um on the east side; congestion map
by 100 um bins below), and the worst nets there were the tracker's own
(``u_tracker_b.st3``, ``st4_slope_*``): the placer pulled the tracker's
update logic, whose result went straight to the macros' data pins, into
the channel. Nested also sent the car_out nets from out_port, which the
placer put near the equalizer in the south, along the die edge to ports in
the single channel, which overflowed the 10 um strip outside the core.
The nested worst path, -6.76 ns into ``u_gs_b2`` A_DIN[37], detoured round
that congestion.

::

   trial 1, nested (o: 10 to 50 tracks short, #: more)
   1600                        .#o     o
   1500 .                      o#o     #
   1200 o      #.             .##o     #
   1100       .#.             .###. .  o

Trial 2 put soft placement blockages over every pin channel, moved the
carrier ports to the mouths of the symbol store channels, next to the
window and the equalizer, and lowered the global router's reserve on
Metal3 and Metal5 inside the channels. Timing recovered, but the overflow
doubled, with gcell edges at the macros' corners left with two tracks of
capacity: the region reserve cut the capacity of gcells that straddle the
macro edge. Trial 3 kept the blockages and the port move and dropped the
region reserve. The nested order then had 6 tracks of overflow and the
stacked order 125, at the coefficient mouths again, where stacked has
narrower channels (two abutments instead of one). The ten worst setup
paths of both orders after repair are coefficient macro A_DIN pins and
one solver setup register, +0.49 to +0.61 ns (nested) and +0.32 to
+0.54 ns (stacked).

Decision
========

The nested order is kept: it has the wider pair channels, the lowest
overflow and the better slack, and tracker A's and B's three macros face
two neighbouring channels. The pictures ``floorplan_nested.png`` and
``floorplan_stacked.png`` show the trial 3 placements.

With the port registers of the RTL change of commit 42b6143 (2.3% more
standard-cell area), the die became 3,224 x 2,015 um (6.496 mm2, 1.6:1)
and the core 3,204 x 1,995 um. At placement the utilization is 62.4%
(2,012,875 um2 of cells over 3,224,780 um2 of free core) and the global
route left 1 track of overflow, with +0.819 ns of setup slack at the slow
corner on nominal wires.

Not run here: detailed routing and sign-off on the trial layouts, and the
fast corner's hold beyond the repair's own report.
