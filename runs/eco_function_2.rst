.. ===========================================================================
.. eco_function_2.rst
.. Functional ECO of release 1.1 with flush give-up
.. ===========================================================================

=======================================
Functional ECO, release 1.1, second run
=======================================

The RTL of release 1.1 gained one more change after run eco_function_1:
the solver now gives up the remote symbol at a receiver flush in any fetch
step of a carrier (Design review findings, R30; run bench_link_reset_2).
The layout of the release was therefore made again by ``make eco-layout``
from the routed layout of release 1.0.1, with the same scripts as run
eco_function_1. The link units' change and the solver's change are one
patch. The steps are those of eco_function_1, except that the base is
rebuilt from this tree with the base's RTL under base/1.0.1, and its routed
DEF and netlist matched the 1.0.1 checksums before the edits. In the work
tree the base folder was taken from a clone in which ``make ci`` had built
and checked it (run make_signoff_3).

The ECO took 10 minutes of wall time in the work tree, synthesis included.

1 Changed logic
===============

32 ends changed: the 29 of run eco_function_1 and three of the solver
(``fetch_q[1]``, ``gave_up_q`` and ``giveup_q``). No register, port or macro
was added or removed.

.. code-block:: text

   eco patch: 32 ends changed, 179 cells added, 76 removed, 32 pins connected again
   ECO patch        setup WNS  -1.188 TNS   -6.082 ends    8   hold WNS  -0.244 TNS   -0.244 ends    1
   ECO design       setup WNS   0.569 TNS    0.000 ends    0   hold WNS  -0.236 TNS   -0.236 ends    1
   ECO hold         setup WNS   0.569 TNS    0.000 ends    0   hold WNS   0.089 TNS    0.000 ends    0
   ECO cells: 205 added, 1 resized, 76 removed

The patched cones put more than eight loads on three nets and left two
slew misses, which cost eight ends up to 1.19 ns of setup. The load and
slew repair mended them with five buffers and one size change, and the hold
repair added 21 buffers on the transmitter's frame register path, as in
run eco_function_1. The shift-mode hold round changed nothing.

The table gives the cells of the change against the routed base.

======================================  =======  =================================================
Cells                                   Count    Kind
======================================  =======  =================================================
Added by the patch                      179      copied cones (26 o21ai, 23 inv, 21 nand2,
                                                 18 a22oi and others)
Added by the repairs                    26       21 hold buffers, five load and slew buffers
Removed                                 76       old logic of the changed ends and buffers that
                                                 served only it
Resized                                 1        hold44479
Moved                                   3        three tie cells of the RX FIFO macro
Unchanged (same master, same place)     129,779
Fill cells replaced near the edits      794
======================================  =======  =================================================

2 Nets and routes
=================

205 nets are new and 362 of the base's nets were routed again, 58 of them
nets that join only unchanged cells and that the router moved to make room.
The other 130,295 nets keep their pins and routes exactly.

3 Slack of the changed ends
===========================

Each changed end was timed on the base and on the ECO layout with the
project's extraction (func mode, setup at the slow corner and hold at the
fast one). The table gives the solver's ends and the worst of the others.

==================================  ==================  ==================
End                                 Setup (ns) before   Hold (ns) before
                                    / after             / after
==================================  ==================  ==================
u_solver.fetch_q[1]                 +1.373 / +0.682     +0.278 / +0.315
u_solver.gave_up_q                  +2.034 / +0.929     +0.393 / +0.405
u_solver.giveup_q                   +2.270 / +1.368     +0.281 / +0.248
u_lnk_rx.dec_hold_q                 +3.672 / +2.712     +0.222 / +0.226
u_lnk_tx.frame_q                    +6.071 / +7.745     +0.426 / +0.081
==================================  ==================  ==================

Every changed end meets setup by 0.68 ns or more and hold by 0.08 ns or
more. The final report of the shift round, which times func mode on the
project's extraction of the routed layout, reads the layout's worst slacks:

.. code-block:: text

   slack slow  setup WNS   0.569  TNS     0.000  hold WNS   0.270  TNS     0.000
   slack fast  setup WNS   0.654  TNS     0.000  hold WNS   0.081  TNS     0.000

4 Logic left alone
==================

Of the 87,267 ends of the layout, 86,693 have fan-in cones whose cells and
nets are unchanged against 1.0.1. The other 574 are the 32 changed ends and
542 that the repairs' buffers reach. Most of these sit behind the five load
and slew buffers, which split nets that the patch had loaded further. They
keep their function through buffers, which the sign-off command's equiv
check proves with the rest.

5 Proofs and sign-off
=====================

The project's proof (``make equivalence``) proves the new synthesis equal
to the new RTL (EQUIVALENT, 37 s). A partial sign-off run on the ECO layout
(equiv, rtl, frozen, slack and electrical, 12 jobs) came before the commit,
and the whole run is run make_signoff_3.

6 Metal-only change and spare cells
===================================

Section 7 of run eco_function_1 holds for this patch as well. The solver's
change needs new gates, an AND of the fetch state and the flush into the
give-up, and no spare cells exist in the base.

7 Not done
==========

The copied cones are not minimized: 179 cells where the two changes need
about a dozen and a half. The typical corner was not timed for the changed
ends.
