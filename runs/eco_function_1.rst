.. ===========================================================================
.. eco_function_1.rst
.. Functional ECO of release 1.1 on 1.0.1's layout
.. ===========================================================================

======================================
Functional ECO, release 1.1, first run
======================================

Release 1.1 changes the link transmitter and receiver (Design review
findings, R28 and R29). The change was carried into the routed layout of
release 1.0.1 by ``make eco-layout``, which runs ``make eco-function``:

1. The base release is rebuilt from the sources of its tag v1.0.1 in
   build/release_base (since commit e9b25b9 from this tree with the base's
   RTL under base/1.0.1, checked against the 1.0.1 layout's checksums;
   run make_signoff_3). In the work tree that folder was filled from the
   work tree's own build of the same sources, which the fresh-clone run of
   1.0.1 (make_signoff_1) showed to give the same layout.
2. This RTL is synthesized as any release is (113,683 cells and 12
   macros, against 113,514 and 12).
3. scripts/eco_patch.py compares the base's synthesis with this one on the
   same 7,168 drawn patterns of every register, macro and port. The ends
   whose function differs are the changed ends. Their fan-in cones are
   copied from the new synthesis down to registers, macros, ports and the
   base's nets with the same patterns (where the patterns set and clear a
   net at least 64 times each), the ends are connected to the copies, and
   the base's logic that no longer reaches an end is removed.
   A missed or wrong difference would remain in the patched netlist and
   fail the sign-off command's equiv check against the new synthesis.
4. flow/eco.tcl applies the edits to the routed database, places each new
   cell at the middle of the cells that it joins and repairs loads, setup
   and hold with the other cells locked, routes the touched nets again and
   fills. The final stage extracts each corner with the project's rules.
5. A shift-mode hold round follows, as in the base flow. It found every
   end above its margin and changed nothing.
6. scripts/eco_report.py compares the routed DEFs of the base and of the
   ECO, and flow/eco_slack.tcl times the changed ends on both.

The whole ECO took 11 minutes in the work tree.

A first patch shared nets by their patterns alone. The sign-off command's
equiv check then failed on one register, ``u_lnk_rx.dec_hold_q``: its
new lead test compares a 16-bit index difference with 1, which no drawn
pattern met, so the compare's net read 0 throughout and was taken for a
base net that is 0 only mostly. Nets that the patterns hardly ever set or
clear are now copied, not shared, and the second patch passes the check.
The record below is that of the second patch.

1 Changed logic
===============

29 ends changed. They are the receiver's write and drop pointers in
binary and Gray code (wbin_q, wgray_q, dbin_q, dgray_q), its hold decision
(dec_hold_q), the RX FIFO macro's write enables (A_MEN, A_WEN), and the
transmitter's frame and halt registers (frame_q, halt_q). No register,
port or macro was added or removed.

.. code-block:: text

   eco patch: 29 ends changed, 113 cells added, 69 removed, 29 pins connected again
   ECO patch        setup WNS   0.569 TNS    0.000 ends    0   hold WNS  -0.244 TNS   -0.244 ends    1
   ECO hold         setup WNS   0.569 TNS    0.000 ends    0   hold WNS   0.089 TNS    0.000 ends    0
   ECO cells: 137 added, 1 resized, 69 removed

The table gives the cells of the change against the routed base.

======================================  =======  =================================================
Cells                                   Count    Kind
======================================  =======  =================================================
Added by the patch                      113      copied cones (22 o21ai, 16 inv, 15 nand2, 13 a22oi
                                                 and 15 other kinds)
Added by the repair                     24       21 hold buffers, one fanout and two slew buffers
Removed                                 69       64 cells of the old logic, 5 buffers of the base's
                                                 repair that served only it
Resized                                 1        hold44479
Moved                                   2        _137983_, u_rxfifo_ram.u_macro_887
Unchanged (same master, same place)     129,787
Fill cells replaced near the edits      578
======================================  =======  =================================================

The copied cones hold more cells than the RTL change needs (about a dozen
by the RTL's count), because each changed end takes its whole cone down to
the first net whose function the base already has. The write pointers'
increment logic is copied for that reason: its enable changed.

2 Nets and routes
=================

137 nets are new and 273 of the base's 130,657 nets were routed again.
Of these, 46 join only unchanged cells: the router moved their wires to
make room, as it does around any change. The other 130,384 nets keep
their pins and their routes exactly.

3 Slack of the changed ends
===========================

Each changed end was timed on the base and on the ECO layout with the
project's extraction, setup at the slow corner and hold at the fast one,
func mode. The table gives the worst of them and the ends whose slack
moved most.

==================================  ==================  ==================
End                                 Setup (ns) before   Setup (ns) after
                                    / after             hold before / after
==================================  ==================  ==================
u_lnk_rx.dec_hold_q                 +3.672 / +2.350     +0.222 / +0.232
u_lnk_tx.halt_q                     +5.688 / +5.419     +0.239 / +0.249
u_lnk_tx.frame_q                    +6.071 / +7.753     +0.426 / +0.080
u_lnk_rx.wbin_q[8]                  +14.688 / +14.134   +0.261 / +0.413
u_rxfifo_ram.u_macro/A_WEN          +13.867 / +14.100   +0.515 / +0.567
==================================  ==================  ==================

Every changed end meets setup by 2.3 ns or more and hold by 0.08 ns or
more. The ECO round's own timing read the whole layout's worst setup and
hold slack unchanged at +0.569 and +0.089 ns. The sign-off command reads
the worst hold slack of the layout at +0.079 ns, on the frame register at
the fast corner (run make_signoff_2), above the round's 0.03 ns margin.
The round's figures are timed before the touched nets are routed, with
the base's extraction and estimates for the new nets. The shift round's
final report, which times func mode on the project's extraction of the
routed ECO layout, reads the same end as sign-off does (log 6_report of
eco_function_shift in the build of run make_signoff_2):

.. code-block:: text

   slack fast  setup WNS   0.654  TNS     0.000  hold WNS   0.091  TNS     0.000   (before extraction)
   slack fast  setup WNS   0.654  TNS     0.000  hold WNS   0.080  TNS     0.000   (extracted)

The full list is build/eco_function/report.json.

4 Logic left alone
==================

Of the 87,267 ends of the layout (register, latch and macro inputs and
output ports), 87,208 have fan-in cones whose cells and nets are all
unchanged against 1.0.1, so their logic equals the base's by structure.
The other 59 are the 29 changed ends and 30 ends that the repair's new
buffers or the resized cell reach, among them scan data inputs and the
transmitter's lane registers. These keep their function through buffers
and a size change, which the sign-off command's equiv check proves with
the rest.

5 Proofs
========

The project's own proof (``make equivalence``) proves the new synthesis
equal to the new RTL: EQUIVALENT, 53 s. The sign-off command's equiv check
proves the ECO layout's netlist equal to the new synthesis, and its rtl
check compares it with the new RTL (section 6).

6 Sign-off
==========

The whole sign-off run of run make_signoff_2 (fresh clone, ``--record``)
ends SIGNOFF PASS on the ECO layout, with equiv, rtl and frozen among the
30 checks passed. The frozen check against the base's routed DEF counts
137 cells added, 69 removed, 1 resized, 2 moved and 410 nets rerouted
(the 137 new ones and 273 of the base's), as sections 1 and 2 give, with
the base's ports, pins, pin order, outline and clock tree unchanged.

A partial run (equiv, rtl, frozen, slack) on the first patch failed equiv
on ``u_lnk_rx.dec_hold_q``, as described at the top of this record.

7 Metal-only change and spare cells
===================================

The change could not have been made in metal alone. The base has no spare
cells, and the change needs new gates in two units: a NOR for the
transmitter's park condition, a wider AND at its halt, the frame's fourth
beat, and in the receiver the end-of-word pair test, a 15-input zero test
of the index difference and the write enable of the FIFO. A spare-cell
scheme that could carry it would spread small clusters of tied-off gates
over the core (NAND2, NOR2, INV, AOI22, OAI21, XOR2, MUX2 and a few flops)
and place them after global placement with dont_touch. One percent of the
cell count, about 1,100 gates, costs about 12,000 um2 of cell area
(0.6% of the standard-cell area of 2.1 mm2), a few microwatts of
leakage and some routing tracks at Metal1 and Metal2. The ECO would then
have to be written by hand to the dozen gates that the RTL change needs,
because the copied cones use 113; the spares near the link units would
have to hold those gates' kinds. No spare scheme is added in this release.

8 Not done
==========

The ECO's cones are not minimized: 113 cells were copied where a dozen
would serve. The rtl check of the partial sign-off run that found the
first patch's miss was not waited for; the whole run of section 6 holds
it. The typical corner was not timed for the changed ends. The
43 neighbour nets that the router moved were not examined one by one
beyond the sign-off command's routing and DRC checks.
