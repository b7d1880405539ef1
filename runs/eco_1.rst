.. ===========================================================================
.. eco_1.rst
.. Timing ECO on the routed database
.. ===========================================================================

==========================
Timing ECO, first rounds
==========================

The ECO stage (``make eco-layout``, flow/eco.tcl) reads the routed
database, takes sign-off's extraction of it for each corner, repairs loads
with a 10% margin and setup by sizing, holds unchanged cells in place,
destroys and reroutes the wiring of every changed net, fills and merges
the GDS as the final stage does. Sign-off then judged the result.

=====================================  ===============  ===============  ===============
Sign-off figure                        Before           Round 1          Round 2
=====================================  ===============  ===============  ===============
Setup, func, slow (ns)                 -0.633           +0.0017          +0.0134
Failing setup ends                     82               0                0
Hold, func, fast (ns)                  0.0510           0.0512           0.0512
Hold, shift, fast (ns)                 0.0161           0.0161           0.0161
Worst load against its limit           300 of 300 fF    35.6 of 64 fF    pass
Router violations                      0                0 (router)       0
=====================================  ===============  ===============  ===============

Round 1 resized 115 cells, added 6 buffers and rerouted 259 nets; the
detailed route went from 39 markers to none in the router's own report
(sign-off's routing check ran on round 2 only). Round 2, from round 1's
layout and its own extraction, resized 45 cells. Cell area rose by 0.02%.
Without sign-off's extraction the round reads -0.19 ns and resizes only
7 cells, so the stage takes that extraction first.

The committed stage runs one round, which sign-off judged at +0.0017 ns.
That margin is thin: a real margin on the tracker's write path needs a
register before the store's write data or a smaller macro clock offset,
and is left open. Shift mode is not repaired by the round; its setup reads
0 ns at the lockup latch.
