.. ===========================================================================
.. mutant_proofs_3.rst
.. Mutant proofs on the equivalence checker, and the multiplier
.. ===========================================================================

========================
Mutant proofs, third run
========================

The survivors of the last mutants check are mutants 8 (reply queue pick),
10 (context slot reset) and 12 (window clamp), and control mutant 96 (CMAC
write-back buffer), all proved unobservable with SymbiYosys and Yosys in
runs mutant_proofs_1 and mutant_proofs_2. In this run the equivalence
checker of the flow was tried first on every proof, the proofs take their
pass maximum from the RTL, and the tap buffer proof follows the CMAC that
builds its second tap buffer only for a pass maximum above 1. The
equalizer's multiplier, whose compare points the sign-off rtl check leaves
to random cycles, is proved unit by unit.

The RTL is that of the block at NUM_MACS = 3 with the changed CMAC
(cmac.sv and solver.sv). Its synthesis gives 108,993 cells and 15,757
registers, and the block's own equivalence job proves it against the RTL
in 30.3 s (``make equivalence``, EQUIVALENT).

1 Checker trials
================

A mutant against its original is an equivalence question, so each proof
was first put to the checker on the smallest unit for which its claim
holds. Where the claim holds on a unit with no assumption, the unit's
reference is compared with the mutant's cells register by register. Where
it needs its surroundings, the block's job compares the RTL with a block
netlist that carries the mutant. The following table gives the trials.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 10 24

   * - Proof
     - Designs compared
     - Verdict
     - Wall
     - Tool kept
   * - Window clamp (12)
     - window_filter cells against the mutant's cells, mode settled
     - INCONCLUSIVE (exit 2), differs-under-names
     - 14 s
     - SymbiYosys
   * - Slot reset (10)
     - block RTL against the block netlist with the reset of u_cfg.ctx_q[188] tied off, mode replace
     - INCONCLUSIVE (exit 2), budget used up
     - 760 s
     - SymbiYosys, with slot order and slot readers
   * - Slot reset (10)
     - the same, mode reset with rst_n and lnk_rx_rst_n named
     - INCONCLUSIVE (exit 2), budget used up
     - 743 s
     - as above
   * - Reply pick (8)
     - block RTL against the synthesized block with the mutant, mode replace
     - INCONCLUSIVE (exit 2), budget used up
     - 805 s
     - SymbiYosys
   * - Reply pick (8)
     - the same, mode reset with both resets named
     - INCONCLUSIVE (exit 2), budget used up
     - 747 s
     - as above
   * - Tap buffer (96)
     - cmac at the block's pass maximum against its mutant, mode strict
     - EQUIVALENT (exit 0)
     - 1.1 s
     - the checker

The commands are ``make clamp-equivalence``, ``make
slot-reset-equivalence``, ``make pick-equivalence`` and ``make
buffer-proofs`` (formal/formal.mk). The block trials ran with three
threads and a budget of 900 s. Slot order and slot readers are parts of
the slot reset proof. Their claims are a property of one unit and a search
of the block netlist, not an equivalence, so they were not put to the
checker on their own and stay with that proof.

The checker pairs registers and looks for a relation between them, which
it proves by induction. Each kept proof rests on an invariant that no such
relation gives:

* The clamp is unreachable only over the values that the last pipeline
  stage can hold from 14-bit ports. The checker pairs every register by
  name, finds the output register's data different over free stage
  registers, and finds no trace. Mode replace, ``search: moved`` and
  settle counts of 3 and 8 end the same way, and ``search: points`` is
  refused without paired registers. Its job takes no input range and no
  assumption.
* The slot reset mutant keeps one flop's value through reset. The bit is
  read only after slot 2 has been pushed, which depends on the order of
  carriers and pushes in ingest, lnk_rx and the trackers.
* The reply pick mutant acts only if the queue is not sorted by rank, and
  the sort needs the ten invariants of the SymbiYosys proof.

The checker finds the clamp moved into reach at once (``make
clamp-equivalence CLAMP_VARIANT=32765``, NOT-EQUIVALENT at ``y[0]`` in
0.3 s). On the survivor it lacks only the range of the last stage. The
clamp trial and the first slot reset trial ended as follows.

.. code-block:: text

   diagnosis: suspect: rest_b[12]$_SDFF_PP0_ (sg13g2_dfrbpq_1) net rest_b[12]
   Verdict: INCONCLUSIVE (exit 2): differs-under-names y[0]$_DFF_P_@1 differs when registers are paired by name; no other pairing and no trace was found
   diagnosis: no trace: runs made paired registers differ, but no port showed it; 634 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 760 s; no-proof no relation between the registers was found

2 Tap buffer (mutant 96)
========================

The CMAC now has a parameter PASS_MAX, which the solver sets to
``pass_max(NUM_MACS)``. For a pass maximum of 1 the unit keeps one tap
buffer, which every pass writes, and the buffer select with its pipeline
flops (``read_buf``, ``op_buf_q``, ``pr_buf_q`` and ``acc_buf_q``) is
built only for a pass maximum above 1. The former mutant site, ``wb_buf ==
1'(b)``, no longer exists. The mutant of this run holds ``acc_buf_q``, the
register behind the former ``wb_buf``, at 0.

At the block's width the mutated line is not elaborated, so the unit and
its mutant are the same design, and the checker proves them equal register
by register with nothing assumed of the loads. At ten units (pass maximum
5) the buffer is built and the mutant must be seen. The following table
gives both jobs.

==================  ========  ========  ======  ================================  ======
Job                 NUM_MACS  PASS_MAX  Cells   Verdict                           Wall
==================  ========  ========  ======  ================================  ======
tap_buffer_block    3         1         9,835   EQUIVALENT                        1.1 s
tap_buffer_wide     10        5         11,319  NOT-EQUIVALENT, at res_taps[291]  10 s
==================  ========  ========  ======  ================================  ======

In the failing job the checker names the tie-off that replaced the select
as the suspect:

.. code-block:: text

   diagnosis: suspect: g_two_buffers.acc_buf_q$_DFF_P_ (sg13g2_dfrbpq_1) net at its data, should be the golden's g_two_buffers.pr_buf_q; a change here can mend all
   Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers names do not pair all registers, and a trace differs whatever the designs power up in, by the prover's word

This proof replaces the six SymbiYosys tasks of the tap buffer (the CMAC
miter, the register map's pass bound and the solver's loads, with their
bad inputs). They were needed because the former unit held buffer 1 at
every width, so the mutant was unobservable only while every load carried
one pass. On the former CMAC the checker had been tried with the load's
pass count held at 1 (``constants`` on ``ld_passes``) and a named reset,
and it used up its budget after 554 s, with 323 registers left without a
partner, among them the 320 of the buffer that the mutant never writes.

3 Pass maximum from the RTL
===========================

The register map task of the slot reset proof and the register map of the
reply pick miter now take their parameters from the RTL. ``make`` reads
the default NUM_MACS of icic.sv and writes the option file
build/formal/block_width.f, which both tasks pass to the elaborator:

.. code-block:: text

   -G NUM_MACS=3 -G PASS_MAX=icic_pkg::pass_max(3)

The pass maximum is therefore the package's own ``pass_max()`` at the
block's width. The register map elaborated with this file reads 1 at
REG_PASS_MAX, and 5 with NUM_MACS = 10. The miter's two parameters have
no default, so a task without the file does not elaborate. A copy of
icic.sv with the parameter renamed stops the target:

.. code-block:: text

   NUM_MACS not found once in build/width_check/icic.sv
   make: *** [formal/formal.mk:38: build/formal/block_width.f] Error 1

4 Tasks of make mutant-proofs
=============================

``make -j3 mutant-proofs`` ran every task below in 210 s wall and ended
with ``mutant proofs: PASS, every task gave its expected verdict``. A task
whose expected verdict is a failure is a bad input, and the target passes
only when it fails. The tasks ran three at a time, so their times carry
the load of the others.

.. list-table::
   :header-rows: 1
   :widths: 32 16 10 30 8

   * - Task
     - Tool
     - Expected
     - Verdict
     - Wall
   * - window_clamp survivor
     - SymbiYosys, k-induction
     - pass
     - PASS
     - 126 s
   * - window_clamp limit_32766
     - SymbiYosys, k-induction
     - pass
     - PASS
     - 81 s
   * - window_clamp limit_32765
     - SymbiYosys, k-induction
     - fail
     - FAIL, a_same_output at step 3
     - 0 s
   * - slot_reset cfg_proof
     - SymbiYosys, PDR
     - pass
     - PASS
     - 11 s
   * - slot_reset cfg_unmasked
     - SymbiYosys, PDR
     - fail
     - FAIL, a_slot_2 at step 2
     - 3 s
   * - slot_reset tracker_a
     - SymbiYosys, PDR
     - pass
     - PASS
     - 21 s
   * - slot_reset tracker_b
     - SymbiYosys, PDR
     - pass
     - PASS
     - 25 s
   * - slot_reset tracker_a_unordered
     - SymbiYosys, PDR
     - fail
     - FAIL, a_win_sel at step 8
     - 22 s
   * - slot_order ingest_proof
     - SymbiYosys, PDR
     - pass
     - PASS
     - 0 s
   * - slot_order ingest_next_slot
     - SymbiYosys, PDR
     - fail
     - FAIL, a_carrier_after_push at step 7
     - 0 s
   * - slot_order lnk_rx_proof
     - SymbiYosys, PDR
     - pass
     - PASS
     - 0 s
   * - slot_order lnk_rx_unordered
     - SymbiYosys, PDR
     - fail
     - FAIL, a_carrier_after_push at step 11
     - 1 s
   * - ctx_readers, bit 188
     - netlist search
     - 0 outside
     - 9 readers, 0 outside
     - 2 s
   * - ctx_readers, bit 195
     - netlist search
     - some outside
     - 17 readers, 15 outside
     - 2 s
   * - reply_pick pick_proof
     - SymbiYosys, k-induction
     - pass
     - PASS
     - 45 s
   * - reply_pick pick_unordered
     - SymbiYosys, PDR
     - fail
     - FAIL, a_release at step 44
     - 32 s
   * - reply_pick pick_entry_0
     - SymbiYosys, PDR
     - fail
     - FAIL, a_release at step 12
     - 7 s
   * - tap_buffer_block
     - equivalence checker
     - equivalent
     - EQUIVALENT
     - 1.1 s
   * - tap_buffer_wide
     - equivalence checker
     - not equivalent
     - NOT-EQUIVALENT
     - 10 s

Both failing pick tasks now end at the release output, pick_unordered in
step 44 and pick_entry_0 in step 12, where run mutant_proofs_2 saw the
output word differ in steps 42 and 7. PDR returns one trace of many, and
each is a difference at the ports.

The target was also run on a CMAC with clock gates on its operand
registers and tap rows (``make buffer-proofs FORMAL_RTL=...``), and the
tap buffer jobs gave the same verdicts in 1.2 s and 9.0 s.

5 Equalizer multiplier
======================

The sign-off rtl check (run make_signoff_4) proves the layout netlist
against the RTL except for 566 of 53,662 compare points, which rest on
20,000 random cycles:

.. code-block:: text

   note: not a full proof: 566 of 53662 compare points rest on 20000 random cycles (u_eq.u_mac.prod_im[10], ...)

The note names points of the equalizer's multiplier, u_eq.u_mac (eq_mac),
whose product registers ``prod_re`` and ``prod_im`` take the sums of two
16 x 16 products each. ``make eq-mac-proof`` proves the unit in two steps.

#. eq_mac alone is synthesized with the block's register settings
   (registers keep their names and polarity) and proved against its RTL
   register by register, with no reset and nothing held. Every register's
   next state and every output is compared.
#. The data cones of the 66 product registers are cut out of a block
   netlist (formal/register_cone.py) and out of the unit's cells, each as
   a module whose inputs are the 64 operand registers (``tap_re``,
   ``tap_im``, ``y_re`` and ``y_im``) and whose outputs are the 66 data
   pins. The two modules are proved equal. A cone that reaches a register
   outside u_eq.u_mac, or a net without a driver, stops the script.

By the first step the unit's cones compute the RTL's products of the
operand registers, and by the second the block netlist's cones do. Each
step was seen failing on a copy with one AND2 turned into an OR2 in the
cone of ``prod_im`` (scripts/swap_gate.py), and each named the changed
gate as the suspect. The following table gives the jobs, on the
synthesized block netlist of this run and on the netlist of the routed
layout of the main branch (7_eco.odb, written by the router as ``make
equivalence-layout`` writes it, with the scan outputs removed).

==================  ==========================================  ======  ==============  ======
Job                 Designs                                     Cells   Verdict         Wall
==================  ==========================================  ======  ==============  ======
eq_mac              eq_mac RTL against its cells                4,922   EQUIVALENT      2.2 s
eq_mac_fault        the same, gate _05654_ changed              4,922   NOT-EQUIVALENT  2.9 s
eq_mac_cones        unit cones against the synthesized block's  4,370   EQUIVALENT      40 s
eq_mac_cones        unit cones against the routed layout's      4,489   EQUIVALENT      30 s
eq_mac_cones_fault  layout cones, gate _131192_ changed         4,489   NOT-EQUIVALENT  2.7 s
==================  ==========================================  ======  ==============  ======

The cells are those of the candidate, 201 of them registers in eq_mac.
The unit's own cones hold 3,994 gates, so the three copies of the
multiplier are built differently, and the unit proof alone would not speak
of the block's copy. The whole target took 55 s on the synthesized netlist
and 46 s on the layout's (``make eq-mac-proof MULTIPLIER_NETLIST=...``).

The proof covers the next state of the 66 product registers of
u_eq.u_mac in the netlist given, as a function of the operand registers,
in the functional mode. It does not cover the following:

* The sign-off check does not read this proof, so it will still report
  the random-cycle note.
* The check's list of open points (points.txt) was not read in this run.
  Its note counts 566 points and names ``prod_im[10]`` first, while the
  cones hold 66 data pins, so it is not shown that all 566 lie in them.
* The layout netlist proved is that of the main branch's routed layout.
  A later layout must be given again as MULTIPLIER_NETLIST.
* The operand and accumulator registers, the ports of eq_mac and the scan
  mode are left to the sign-off check, which compares them.

6 Not proved
============

* Survivors 8, 10 and 12 keep their SymbiYosys proofs, since the checker
  ended without an answer on each. No proof covers the whole block at
  once, and the parts are joined by the arguments of runs mutant_proofs_1
  and mutant_proofs_2.
* The one-pass bound of every load (register map and solver) is no longer
  proved here. The tap buffer proof does not need it, but a CMAC with one
  buffer is right only for loads of at most one pass, so that bound, which
  the register map's clamp gives, now guards the function of the block.
* The mutants check was not run on the changed CMAC, so its survivors on
  this RTL are not known. Mutant 96 as drawn before cannot be drawn again.
* The trial of the checker on mutant 8 with ``unset_registers:
  chosen_after_reset``, which its diagnosis proposed, was not made.

7 On the gated RTL and the release layout
=========================================

The trials above ran on the RTL with the single tap set alone. The proofs
were run again on the RTL with the bank clock gates as well (commit
69de143), whose tracker proofs read an always-open model of the gate.
``make -j3 mutant-proofs`` gave every task its expected verdict in 185 s,
and the tap buffer's bad-input task again ended NOT-EQUIVALENT with the
buffer select named. ``make eq-mac-proof`` with ``MULTIPLIER_NETLIST`` set
to the netlist of the release's routed layout (written from the layout
database by the scan shift check) passed in 42 s, and its changed-gate
copy failed with the gate named.
