.. ===========================================================================
.. mutant_proofs_2.rst
.. Proofs of the surviving mutants of release 1.1.1
.. ===========================================================================

=========================
Mutant proofs, second run
=========================

The delivered RTL of release 1.1.1 is release 1.0.1 with the patches
eco/release_1.1.patch and eco/release_1.1.1.patch applied, which change
lnk_rx.sv and solver.sv among the RTL files. The mutants check of its
sign-off configuration (``signoff run signoff/icic_eco.toml --only mutants
-j 4``, 266 s, after ``make eco-sources``) catches 27 of 30 mutants over
all modules and 19 of 20 in the control draw. Its four survivors are listed
in the following table.

=======  ========  ==============================  ===============================================================
Mutant   Draw      Place                           Change
=======  ========  ==============================  ===============================================================
8        all       rtl/out_port.sv, line 185       ``eligible[4]`` held at 1 in ``eligible[i] & ~found`` (``u_out.pick``)
10       all       rtl/cfg_regs.sv, line 234       ``u_cfg.ctx_q`` is never reset
12       all       rtl/window_filter.sv, line 84   ``rounded > 17'sd32767`` held at 0 in ``u_window_a.u_filter_re``
96       control   rtl/cmac.sv, line 181           ``wb_buf`` held at 0 in ``wb_valid && (wb_buf == 1'(b))`` of ``u_solver.u_cmac[0]``
=======  ========  ==============================  ===============================================================

Mutants 10 and 12 are those of run mutant_proofs_1, on files that the
patches leave unchanged. Mutants 8 and 96 are new here, and all four are
now proved unobservable with SymbiYosys and Yosys. ``make mutant-proofs``
reads the delivered RTL from build/eco/src/rtl (``FORMAL_RTL``, which
``make eco-sources`` fills) and took 256 s wall as ``make -j4
mutant-proofs``, with its output in build/formal. ``FORMAL_RTL=rtl`` runs
the same tasks on release 1.0.1.

1 Tasks and verdicts
====================

The following table gives every task of ``make mutant-proofs`` on the
delivered RTL. A task marked fail is a bad input, and the target passes
only when it fails. Wall times are from the parallel run, so the longer
ones carry the load of the others.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 30 8

   * - Task
     - Method
     - Expected
     - Verdict
     - Wall
   * - window_clamp survivor
     - k-induction
     - pass
     - PASS
     - 117 s
   * - window_clamp limit_32766
     - k-induction
     - pass
     - PASS
     - 75 s
   * - window_clamp limit_32765
     - k-induction
     - fail
     - FAIL, a_same_output at step 3
     - 0 s
   * - slot_reset cfg_proof
     - PDR
     - pass
     - PASS
     - 10 s
   * - slot_reset cfg_unmasked
     - PDR
     - fail
     - FAIL, a_slot_2 at step 2
     - 3 s
   * - slot_reset tracker_a
     - PDR
     - pass
     - PASS
     - 22 s
   * - slot_reset tracker_b
     - PDR
     - pass
     - PASS
     - 22 s
   * - slot_reset tracker_a_unordered
     - PDR
     - fail
     - FAIL, a_win_sel at step 8
     - 22 s
   * - slot_order ingest_proof
     - PDR
     - pass
     - PASS
     - 0 s
   * - slot_order ingest_next_slot
     - PDR
     - fail
     - FAIL at step 7
     - 0 s
   * - slot_order lnk_rx_proof
     - PDR
     - pass
     - PASS
     - 1 s
   * - slot_order lnk_rx_unordered
     - PDR
     - fail
     - FAIL at step 11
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
     - k-induction
     - pass
     - PASS
     - 44 s
   * - reply_pick pick_unordered
     - PDR
     - fail
     - FAIL, a_out_word at step 42
     - 26 s
   * - reply_pick pick_entry_0
     - PDR
     - fail
     - FAIL, a_out_word at step 7
     - 4 s
   * - tap_buffer cmac_proof
     - k-induction
     - pass
     - PASS
     - 6 s
   * - tap_buffer cmac_two_pass
     - bounded, 20 steps
     - fail
     - FAIL, a_taps at step 8
     - 3 s
   * - tap_buffer map_passes
     - PDR
     - pass
     - PASS
     - 0 s
   * - tap_buffer map_passes_wide
     - PDR
     - fail
     - FAIL, a_one_pass at step 3
     - 0 s
   * - tap_buffer solver_loads
     - PDR
     - pass
     - PASS
     - 212 s
   * - tap_buffer solver_loads_two
     - PDR
     - fail
     - FAIL, a_one_pass at step 120
     - 26 s

The tasks of run mutant_proofs_1 give the same verdicts on the delivered
RTL, so their miters and assumptions were kept. The receiver task
(slot_order lnk_rx_proof) reads the new lnk_rx.sv, whose framing and hold
rule changed in release 1.1, and still proves that a branch B carrier is
offered only for a slot pushed since reset. The whole-block reader search
needs ``--allow-use-before-declare``, because solver.sv of release 1.1
uses ``b_active`` ahead of its declaration.

2 Reply queue pick (mutant 8)
=============================

The reply queue of out_port holds up to 16 read replies in arrival order.
The pick takes the first entry that may leave, which is a free entry while
the port is idle or a waiting entry of the served slot after its trailer. The
mutant marks entry 4 as eligible whenever entries 0 to 3 are not, so it
would merge entry 4 into the reply word whenever the first eligible entry
lies behind it.

The miter (formal/reply_pick_miter.sv) holds the parser (ingest), the
register map (cfg_regs, with the block's parameters) and both copies of
out_port, all on one clock and one reset, as in the block. The register
map gives the valid flags and follows the releases of the RTL copy, which
the miter holds equal to the mutant's. The contexts, the read data and
every other input of the three units are free in every cycle. Both copies
start from zeros and are reset in the first cycle. The claim is that
every output of the mutant (release, read drop count, handshakes and the
output word) equals the RTL's in every cycle.

The proof is a k-induction of depth 2, made inductive by ten invariants
that are proved with the outputs (formal/reply_pick_check.sv asserts
them). Each entry is given a rank from its tag and wait flag, counted from
the slot before the served one. The invariants state that the mutant's
registers equal the RTL's, that reads carry the parser's newest slot, that
the valid slots run from the served slot to the newest, that waiting
entries belong to valid slots, that free entries belong to the slot before
the served one or (after its trailer) to the served one, that the wait
counts match the entries and stay within 8, and that the queue is sorted
by rank. The sort gives the result. Whenever a reply may leave, entry 0 is
eligible, so no entry behind it is ever picked, and the mutant's change is
never seen.

The only assumption is the reset in the first cycle. The RTL's own
assertions are not read.

3 CMAC write-back buffer (mutant 96)
====================================

A CMAC unit runs P passes for each carrier. Pass p reads tap buffer
(P - p) mod 2 and writes the other, so the last pass always writes
buffer 0, which holds the result. The block is built with three units
(``NUM_MACS = 3``), for which the pass maximum ``pass_max(3)`` of icic_pkg
is 1. The register map limits every slot's pass count to it, and the
solver loads a unit only with a nonzero count. Every load therefore
carries exactly one pass, which reads w0 and writes buffer 0. Buffer 1 is
never written or read, and holding ``wb_buf`` at 0 changes nothing.

The following table lists the three parts of the proof. The assumption of
the first part is the claim of the other two.

.. list-table::
   :header-rows: 1
   :widths: 5 25 40 30

   * - Part
     - Unit and file
     - Claim
     - Assumed
   * - 1
     - cmac, formal/tap_buffer_miter.sv
     - Every output of the mutant (control, result meta and all ten taps) equals the RTL's in every cycle
     - reset in the first cycle, and every load carries one pass
   * - 2
     - cfg_regs, formal/tap_buffer_map.sv
     - Every slot's pass count is at most 1, with the block's parameters
     - reset in the first cycle
   * - 3
     - solver, formal/tap_buffer_loads.sv
     - Every load of every CMAC unit carries a pass count of exactly 1
     - reset in the first cycle, and every slot's pass count at most 1

Part 1 is a k-induction of depth 2 with three invariants: the copies
hold the same registers except buffer 1, a unit stays in pass 0 with one
pass while busy, and every product in flight is bound for buffer 0. Both
copies start from zeros, including the unreset operand and tap registers.
Part 3 replaces the CMAC units inside the solver with a stand-in
(formal/tap_buffer_unit.sv) that asserts the pass count at its load and
whose outputs are free in every cycle, so the solver sees any behaviour of
its units. The solver's unreset registers, ``set_passes`` among them, start
from any value. The solver is proved on its own clock, so the result holds
at every edge that its clock gate lets through.

4 Failing cases
===============

Every new proof file was seen to fail on a bad input in the same run. The
following table lists those tasks. The failing reply pick tasks assert the
outputs alone, so what they find is a difference at the ports and not a
broken invariant.

=============================  ==========================================  =====================================
Task                           Bad input                                   Result
=============================  ==========================================  =====================================
reply_pick pick_unordered      valid flags free, not the register map's    a_out_word fails, step 42
reply_pick pick_entry_0        mutant with ``eligible[0]`` held at 0       a_out_word fails, step 7
tap_buffer cmac_two_pass       loads with any nonzero pass count           a_taps fails, step 8
tap_buffer map_passes_wide     register map built for ten units (max 5)    a_one_pass fails, step 3
tap_buffer solver_loads_two    slots' pass counts up to 2                  a_one_pass fails, step 120
=============================  ==========================================  =====================================

The trace of pick_unordered holds five waiting replies in entries 0 to 4
when the free valid flags drop, and a sixth, free reply then leaves from
entry 5 while the mutant merges entry 4 into it. The trace of
cmac_two_pass loads two passes, and the first row written by pass 0 lands
in buffer 0 of the mutant but in buffer 1 of the RTL.

5 Not proved
============

No survivor is left argued only. The following limits hold for the
proofs of this run.

* No proof covers the whole block at once. Each survivor's parts are
  joined by the arguments of sections 2 and 3 and of run mutant_proofs_1.
* The CMAC miter starts both copies from the same (zero) state. Two units
  that power up with different tap registers differ until the first
  write, for the RTL as much as for the mutant.
* The register map task is elaborated with ``PASS_MAX = 1``, the value
  that icic.sv computes for three units, and does not read icic.sv.
  Mutant 96 is unobservable only for arrays whose pass maximum is 1, which
  are those of three units or fewer. A wider array reads buffer 1 in any
  carrier of two or more passes, where the mutant is seen (task
  cmac_two_pass).
* The sign-off mutants check does not read these proofs, so it still
  reports 27 of 30 and 19 of 20 caught.

Plain PDR on the reply pick miter without the invariants had not ended
after 25 minutes, nor with signal correspondence ahead of it after 17. On
the CMAC miter plain PDR had not ended after 8 minutes, and the
k-induction of part 1 on the first SMT solver tried ran out of its
30-minute time-out. The other solver proves it in 6 s, so the task names
it in formal/tap_buffer.sby.

The reply pick proof also shows that entry 0 is eligible whenever any
entry is, so the pick's priority chain beyond entry 0 has no effect in the
block. In the pick line, ``eligible[i]`` held at 1 for any entry, or held
at 0 for any entry but entry 0, would survive the bench for the same
reason.
