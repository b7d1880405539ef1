.. ===========================================================================
.. mutant_proofs_4.rst
.. Survivor 32, the ready of window B
.. ===========================================================================

=========================
Mutant proofs, fourth run
=========================

The mutants check of sign-off on the gated RTL of release 1.2 left
survivor 32:

.. code-block:: text

   rtl/window.sv:126: u_tracker_b.prog_pos[4] inverted in 'trk_pos != '0', in the logic of
   u_window_b.tracker_ready (Yosys's $reduce_bool, pin A, bit 4 of 13)

In window B the mutant's ready is ``(trk_seq == line_seq[3]) & ((trk_pos ^
13'h0010) != '0)``, and window A is unchanged. This run proves that the
mutant filters every carrier of window B with the window that the tracker
chose for its symbol, under rules of its surroundings that section 7
lists. It does not prove that the mutant leaves the block's ports
unchanged in every cycle. The mutant moves some of window B's store
writes one cycle earlier, and only the bench runs show that this never
reaches the ports. The mutant was not shown to be observable either.

1 The claim
===========

The ready acts only through the hold of the line, while the first carrier
of a symbol waits in slot 3, and it differs from the RTL's only where the
tracker reports that slot with position 0 or 16.

* Position 16 is reported after the tracker has taken 17 carriers of the
  symbol. While the first carrier waits in slot 3, at most five more of
  its symbol wait behind it in the buffer and slot 4, and the tracker
  reports five cycles after a take. The mutant's extra hold at position
  16 therefore never happens.
* Position 0 with the slot of the waiting symbol is reported once the
  tracker has finished the symbol on the slot before, since it then
  reports the next slot, and after reset for slot 0. The RTL holds the
  first carrier until the tracker reports position 1, at the same edge at
  which it writes ``win_sel`` for the slot. The mutant lets the carrier go
  on at position 0, up to two cycles sooner.

The filter reads ``win_sel`` in the cycle after the first carrier leaves
slot 3. The mutant reads the slot's old entry only where the carrier
leaves slot 3 three cycles after it was taken, which needs a third carrier
in the buffer by then, so three carriers taken in consecutive cycles. It
then filters Y[0] with the window of the slot's previous symbol, which
changes the symbol store unless X[0] to X[2] are all zero. Otherwise it
only writes the symbol's first word a cycle early, or two behind a zero
head.

The claim has two parts:

#. With the receiver's pace (of three carriers taken in a row, all are
   zero), the mutant filters the first carrier of every symbol after the
   tracker has reported it, or behind three zero carriers, and no first
   carrier waits in slot 3 while its slot is reported at position 16.
   Window and tracker run in every cycle, and the stream gives whole
   symbols of 8 to 2,809 carriers on any slot.
#. The link receiver keeps that pace while its clock enable and the ready
   of branch B stay high.

2 Checker trials
================

The equivalence checker was tried first, on the unit and on the block. The
following table gives the trials.

.. list-table::
   :header-rows: 1
   :widths: 28 30 26 8

   * - Trial
     - Designs compared
     - Verdict
     - Wall
   * - window, unit
     - window against the mutant's cells, register by register, inputs free
     - NOT-EQUIVALENT (exit 1), as expected
     - 2.7 s
   * - block, mode replace
     - block RTL against the block netlist with the mutant in window B
     - INCONCLUSIVE (exit 2), no trace
     - 451 s
   * - block, mode reset
     - the same, rst_n and lnk_rx_rst_n named, held 4 ticks
     - INCONCLUSIVE (exit 2), budget used up
     - 795 s

With its inputs free the unit is not equal to the mutant, which is right:
the tracker's report and the stream are inputs there, and the difference
needs the pace of both. The checker takes no assumption on inputs, so the
unit cannot carry the claim. On the block, the checker compares the
symbol store macros at their pins, where the mutant's early write is a
real difference (section 4), so the block trial can at best find that.
The claim is about the ports behind the store, which the checker does not
reach. The trials ended as follows.

.. code-block:: text

   Found difference for PO: mem_addr[13] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers names do not pair all registers, and a trace differs whatever the designs power up in, by the prover's word
   diagnosis: no trace: runs made paired registers differ, but no port showed it; 634 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be lnk_rx_rst_n=0, rst_n=0: ...
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 794 s; no-proof no relation between the registers was found; ...

A first block trial mutated the module ``window``, so both windows carried
the change. It ended NOT-EQUIVALENT in 147 s at the write enable of window
A's store macro, in frame 31 from power-up, with ``u_tracker_a.prog_pos[4]``
among the suspects. An early store write alone gives such a difference, so
it says nothing of the ports. Branch A is fed by ingest, not by the
receiver, and the pace rule is not claimed for it.

The commands are ``make window-ready-equivalence`` and ``make
window-ready-block-equivalence`` (formal/window_ready.mk), the second with
``BLOCK_TRIAL_RESET='rst_n: 0, lnk_rx_rst_n: 0'`` for mode reset. The block
trials ran with three threads and a budget of 900 s, after a synthesis of
16 s (109,467 cells). They stay outside ``mutant-proofs``.

3 Proof tasks
=============

The tasks of formal/window_ready.sby were run with SymbiYosys and Yosys.
The miter (formal/window_ready_miter.sv) feeds one tracker B and both
windows, the RTL's and the mutant's, from one stream, with the tracker's
stores and the read ports free. Its assertions carry the claim and the
invariants that k-induction needs: the tracker reports the stream four
cycles late, the first carrier's report comes five cycles after its take,
and where a window holds the first carrier of the newest symbol. The pace
task (formal/window_ready_pace.sv) checks the receiver's output with its
synchronizers cut, as the slot order proof does. The following table
gives the tasks.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 36 8

   * - Task
     - Tool
     - Expected
     - Verdict
     - Wall
   * - choice_paced
     - SymbiYosys, k-induction
     - pass
     - PASS
     - 3 s
   * - choice_free
     - SymbiYosys, k-induction
     - fail
     - FAIL, a_choice_mutant at step 5
     - 1 s
   * - choice_cover
     - SymbiYosys, cover
     - reached
     - c_zero_head at step 5, c_mutant_ahead at step 6
     - 1 s
   * - pace_proof
     - SymbiYosys, PDR
     - pass
     - PASS
     - 1 s
   * - pace_stalled
     - SymbiYosys, PDR
     - fail
     - FAIL, a_pace at step 21 or 17
     - 2 s
   * - pace_cover
     - SymbiYosys, cover
     - reached
     - c_pair at step 13, c_fill_run at step 17
     - 1 s

sby ends a task whose failure is expected with rc=0, so
formal/window_ready_verdict.py checks each log for the expected status
and, for a failing task, for the one assertion that must fail.

4 Bench comparison
==================

All 12 bench runs were made on the RTL and on the block with the mutant
in window B, and the block's ports were compared in every cycle
(formal/window_ready_compare.py, with formal/window_ready_trace.sv around
the bench). The trace also lists window B's store writes and progress
reports, and the RTL runs count the cycles that break the rules of the
proofs. The following table gives the mutant's runs.

==============  =========  ============  ==================  ==================  ====
Run             Bench      Port changes  Port difference     Window B changed    Lead
==============  =========  ============  ==================  ==================  ====
workload        pass/pass  175,477       none                0                   0
idle            pass/pass  51            none                0                   0
link_reset      pass/pass  114,961       none                52                  1
tx_clk_stop     pass/pass  1,228         none                0                   0
crc_injection   pass/pass  17,155        none                36                  1
partner_stop    pass/pass  66,668        none                8                   1
pairing         pass/pass  54,399        none                6                   1
config          pass/pass  6,162         none                18                  1
window_static   pass/pass  9,558         none                0                   0
backpressure    pass/pass  7,988         none                14                  1
headers         pass/pass  10,095        none                22                  1
test_mode       pass/pass  1,668         none                6                   1
==============  =========  ============  ==================  ==================  ====

The comparison ended as follows.

.. code-block:: text

   runs with a port difference: 0 of 12; with a window B difference: 8 of 12, in content: 0; largest lead of the variant: 1 cycles
   window ready compare: PASS, ports same as expected

No port differs in any cycle of any run. In 8 runs window B writes the
first word of some symbols and reports the matching progress one cycle
early, with the same address and data, and every later line is the same.
No RTL run breaks the clock or the pace rule.

5 Bad inputs
============

Every check of this run was seen to fail on a bad input.

* choice_free drops the pace rule. The trace takes four carriers in
  consecutive cycles after reset, on slot 0, with X[2] not zero and the
  tracker's choice 3 (Blackman). The mutant's filter takes X[0] at step 5
  with select 0, the reset entry, where the RTL waits for the report. This
  is the difference the mutant makes wherever three carriers reach window
  B in a row.
* pace_stalled lets the receiver's clock enable and the ready fall in any
  cycle. The receiver then gives three transfers in a row with one not
  zero, at step 21 in one run of section 6 and at step 17 in the other.
  PDR returns one trace of many.
* The stuck filter select of window B, held at 0, changes the ports in run
  window_static, at cycle 2300, and fails that bench. The other 11 runs
  use window 0 only, so they could not see a wrong select.
* The rule counts must find pairs of carriers in a row with one not zero,
  the pace rule shortened to two. They found 1,176 over the runs.
* The unit trial of the checker must end NOT-EQUIVALENT, and did.

6 Make targets
==============

``make window-ready-proofs WINDOW_READY_THREADS=3`` ran the unit trial,
the six tasks and both bench comparisons in 53 s wall and ended with
``window ready proofs: PASS, every task gave its expected verdict``. The
target is part of ``mutant-proofs``, and ``make -j3 mutant-proofs`` passed
in 244 s wall with every task of runs mutant_proofs_3 and this one:

.. code-block:: text

   window_ready_equivalence: PASS, exit 1 as wanted
   window_ready_choice_paced: PASS, rc=0
   window_ready_choice_free: FAIL, rc=0, failed a_choice_mutant
   window_ready_choice_cover: PASS, rc=0
   window_ready_pace_proof: PASS, rc=0
   window_ready_pace_stalled: FAIL, rc=0, failed a_pace
   window_ready_pace_cover: PASS, rc=0
   window ready compare: PASS, ports same as expected
   window ready compare: PASS, ports differ as expected
   mutant proofs: PASS, every task gave its expected verdict

The bench comparison runs one simulator at a time by default, beside the
jobs of make. A time-out, a missing trace or rule count, or a bench that
fails on the RTL fails the target.

7 Not proved
============

The proof rests on the following, which this run does not prove:

* The block's ports. The mutant's early first write of a symbol is read
  by the equalizer's feed of branch B, which follows window B's progress,
  and it changes the cycle of window B's wake. That the equalizer never
  waits on that word, so that the lead stays inside, is seen in the 12
  bench runs only.
* The same words in the same order. The window's data path does not hang
  on timing: the line is a shift register whose neighbours across a
  symbol's edge are masked, and the store address counts the filter's
  outputs. This is an argument, backed by the bench runs, where every
  line of window B agrees in content.
* The clock rule. The miter runs window B and tracker B in every cycle,
  and the pace task holds the receiver's clock enable and the ready of
  branch B high, which pace_stalled shows to matter. Their enables follow
  wake a cycle late, and each has other terms. The bench runs found no
  cycle in which window B or tracker B had work with a clock stopped.
* The stream. Whole symbols on any slot, positions in order, and a context
  that stays put while its symbol streams are taken from the receiver's
  fill and the register map, which limits NCAR to 8 to 2,809 as written,
  without a proof here.
* The select of later carriers. Only the first carrier's select is
  asserted. Later carriers reach the filter after the report in both
  windows, and the mutant never holds where the RTL does not.
* Survivors of this RTL other than 32 were not looked at, and the mutants
  check was not run again.
