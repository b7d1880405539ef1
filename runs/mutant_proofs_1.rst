.. ===========================================================================
.. mutant_proofs_1.rst
.. Proofs of two surviving mutants
.. ===========================================================================

========================
Mutant proofs, first run
========================

Two of the three survivors of the mutants check (run signoff_full_3) were
argued unobservable at the ports with no proof recorded (block
specification, section 11.1). Both are now proved on their units with
SymbiYosys and Yosys (``make mutant-proofs``, formal/formal.mk, 547 s
wall, output in build/formal). The mutants check was run again on this commit
(``signoff run signoff/icic.toml --only mutants -j 4``, 358 s) to read the
exact changes, and it drew the same survivors.

======  ==============================  ===============================================================
Mutant  Place                           Change
======  ==============================  ===============================================================
10      rtl/cfg_regs.sv, line 234       ``u_cfg.ctx_q[2].win_ovr_en`` is never reset (one bit of slot 2)
12      rtl/window_filter.sv, line 84   ``rounded > 17'sd32767`` held at 0 in ``u_window_a.u_filter_re``
======  ==============================  ===============================================================

The check reports mutant 10 as "u_cfg.ctx_q is never reset". Its mutated
netlist drops the reset of one flop only, the override enable of slot 2,
and the proof applies it the same way: the reset pin of that flop is held
inactive in the Yosys netlist of the register map.

1 Window clamp
==============

The miter (formal/window_clamp_miter.sv) holds the filter and its mutant
side by side, with every input free: the window select and five 14-bit
carriers. Each copy starts from any state of its own, and the outputs must
agree from the fourth edge on, once the three register stages hold values
from the ports. The 14-bit range is the carrier word of the interface
specification (section 2.1), and the window feeds the filter only carriers
or zeros, so the ports' own width is the whole input constraint and the
unit assumes nothing of its surroundings. The largest output of the sum
is 32766 (Hann, X[k] = 8191 with both neighbours at -8192), one below the
clamp.

The following table gives the tasks of formal/window_clamp.sby, each a
k-induction proof of depth 6 on Yices.

================================  ========  ==================  =====
Task                              Expected  Verdict             Wall
================================  ========  ==================  =====
survivor (condition held at 0)    pass      PASS, induction     225 s
limit_32766 (clamp above 32766)   pass      PASS, induction     150 s
limit_32765 (clamp above 32765)   fail      FAIL at step 3      1 s
================================  ========  ==================  =====

The failing task is the check's bad input: the clamp moved one step into
reach is seen at once. Its trace has select 2, X[k] = 8191 and both near
neighbours at -8192, for which the RTL gives 32766 and the changed filter
32767. With limit_32766 it shows that the proof finds the exact bound.

2 Context slot reset
====================

A slot's value after reset and before its first push differs in the
mutant. The proof therefore follows the one bit that differs to every
reader and shows that none uses it before slot 2 has been pushed. It has
four parts, each a proof on one unit, and the assumptions of a part are
claims that another part proves. The table lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 22 38 25 10

   * - Part
     - Unit and file
     - Claim
     - Assumed at the unit's inputs
     - Verdict, wall
   * - 1
     - cfg_regs, formal/slot_reset_cfg_miter.sv
     - Every output equals the mutant's, except slot 2's override enable, which is equal once slot 2 has been pushed since reset. Every valid slot has been pushed since reset.
     - nothing
     - PASS, 23 s
   * - 2
     - whole block, formal/ctx_readers.py
     - The bit is read by its own flop and by the window choice of the two trackers (tracker.sv, lines 343 and 344), by nothing else
     - nothing
     - 9 readers, 0 outside, 1 s
   * - 3
     - tracker A and B, formal/slot_reset_tracker_miter.sv
     - Every output of a tracker fed with the register map's contexts equals that of one fed with the mutant's, whose bit takes any value in every cycle until slot 2 is pushed
     - slot 2's flag is cleared by reset and kept until the next, and a carrier of slot 2 is taken only while it is set
     - PASS, 39 s and 42 s
   * - 4a
     - ingest, formal/slot_order_ingest.sv
     - A branch A carrier is offered only for a slot pushed since reset
     - nothing
     - PASS, 1 s
   * - 4b
     - lnk_rx, formal/slot_order_lnk_rx.sv
     - A branch B carrier is offered only for a slot pushed since reset
     - valid slots have been pushed (part 1), and the flags behave as in part 3
     - PASS, 2 s

Parts 4a and 4b give the order that part 3 assumes, since tracker A takes
the carriers of ingest and tracker B those of lnk_rx, and part 1 gives the
contexts and the flag. By part 2 every other unit sees the same signals in
both designs. Part 3 shows that the trackers' outputs, the window choices
among them, are equal, so every output of the block is equal.

Each unit is modelled on its own clock. The trackers and the receiver's
core logic run on gated clocks, and their enables are outputs of the
register map, which part 1 proves equal. The flags and the carrier order
hold at every clk_core edge and so at the edges that a gate lets through.
The receiver task leaves both of its clocks free, and its synchronizers
into the core domain are cut, so the core side sees any write pointer,
flush and drop count. The other tasks take the asynchronous reset at the
clock edge. Both copies start from zeros, as in sign-off's own proofs,
while the mutant's stale bit takes any value in every cycle, which covers
any value from before a reset or from power-up. The RTL's own assertions
are not read.

The tracker tasks first ran as plain PDR and had not ended after 8
minutes in frame 8, and a bounded run stopped at depth 9 after 10
minutes. With ABC's signal correspondence (``scorr -F 6``) ahead of PDR,
the two copies merge and the property is proved in under a minute.

3 Failing cases
===============

Each proof file was seen to fail on a bad input in the same run. The
table lists those tasks, all part of ``make mutant-proofs``, which passes
only when they fail.

==============================  ===================================  ============================
Task                            Bad input                            Result
==============================  ===================================  ============================
window_clamp limit_32765        clamp moved into reach               a_same_output fails, step 3
slot_reset cfg_unmasked         slot 2 compared whole                a_slot_2 fails, step 2
slot_reset tracker_a_unordered  carrier order dropped                a_win_sel fails, step 8
slot_order ingest_next_slot     claim made for the next slot         assertion fails, step 7
slot_order lnk_rx_unordered     valid slots not tied to pushed ones  assertion fails, step 11
ctx_readers, bit 195            slot 2's role, read by other units   17 readers, 15 outside
==============================  ===================================  ============================

4 Not proved
============

No proof covers the whole block at once. The parts are joined by the
argument of section 2, each of its links proved. The equivalence checker
of the flow was tried on the clamp and ended without an answer, and it
takes no input constraints (tools/README.rst, section 5). No bench
assertion was added, since the bench cannot see inside the design and the
RTL is frozen. The survivor of the reply queue's pick and the control
survivor 97 were not treated. Sign-off's mutants check does not read
these proofs, so it still reports 27 of 30 caught.
