.. ===========================================================================
.. one_pass_1.rst
.. Pass count of every CMAC load, proved from reset
.. ===========================================================================

============================
One pass per load, first run
============================

At the block's width (``NUM_MACS = 3``) the package's ``pass_max(3)`` is
1, and each CMAC unit of the solver keeps a single tap buffer, which every
pass writes. Such a unit is right only for loads of at most one pass. The
tap buffer proof of the mutant proofs (Mutant proofs, third run, section
2) does not need that bound, so nothing proved it since that run. This
run proves it for every cycle from reset, with SymbiYosys and Yosys, and
tries the equivalence checker on the part that it can state.

1 The claim
===========

Every load that the solver gives a CMAC unit carries at most PASS_MAX
passes, in every cycle from reset, for any register writes, context
pushes and input streams. PASS_MAX is ``pass_max(NUM_MACS)`` at the
block's width, which is 1.

The pass count reaches the units through the registers below. The last
register of the solver has no reset, so its bound holds only because the
setup writes it in the first lane step of every build, before the operand
set is offered.

============  ================  ========  ================================================
Unit          Register          Reset     Written with
============  ================  ========  ================================================
cfg_regs      ``passes_q``      PASS_MAX  any 16-bit value written to REG_PASSES
cfg_regs      ``ctx_q[i]``      0         the snapshot, whose count is clamped to PASS_MAX
solver        ``passes_q``      0         the count of the context at the symbol's start
solver_setup  ``new_passes_q``  0         the count of each item taken
solver_setup  ``car_passes_q``  0         ``new_passes_q`` at the end of a step
solver_setup  ``set_passes``    none      ``car_passes_q`` in lane step 1 of a build
cmac          ``passes_q``      0         ``ld_passes``, which is ``set_passes``, at a load
============  ================  ========  ================================================

The proof has two parts, one per unit, and the assumption of the second
is the claim of the first.

.. list-table::
   :header-rows: 1
   :widths: 6 26 40 28

   * - Part
     - Unit and file
     - Claim
     - Assumed
   * - 1
     - cfg_regs, formal/one_pass_map.sv
     - Every slot's pass count is at most PASS_MAX in every cycle, valid or not
     - reset in the first cycle
   * - 2
     - solver with its three CMAC units, formal/one_pass_load.sv
     - Whenever a bit of ``unit_load`` is set, ``set_passes`` is at most PASS_MAX
     - reset in the first cycle, and every slot's count at most PASS_MAX

Every other input is free in every cycle, among them the register port,
the context pushes and releases, ``clk_en``, the tracker positions, the
read data and the remote branch. Registers without a reset start from any
value, so the tasks do not zero them as the mutant miters do. The solver
runs on the gated clock ``clk_solver``. Part 2 is proved on the solver's
own clock with free inputs, and part 1 holds in every cycle of
``clk_core``, so the slots are bounded at every edge that the gate lets
through. The bank gates inside the solver are read as the always-open
model, as in the tracker proofs, and every bank behind them keeps its own
load enable. Both parts take NUM_MACS and PASS_MAX from the option file
that ``make`` writes from icic.sv (Mutant proofs, third run, section 3).

The claim is a bound on a register's value over the states that the
design reaches from reset, which is a property of one design and not an
equivalence of two. The equivalence checker pairs the registers of two
designs and proves a relation between them. It takes no assertion and no
assumption, so it cannot use the bound on the slots or the order in which
the setup writes ``set_passes``. The register map's part can be put to it
as an equivalence, and section 2 gives that trial. Both parts are proved
with PDR, which ends with either a trace or an inductive invariant, so
the results hold in every cycle and not to a depth.

2 Checker trial on the register map
===================================

``make one-pass-map-equivalence`` compares the map's reference with the
cells of a copy that saturates the clamped count once more at PASS_MAX.
Registers are paired in any state, so an equal next state would mean that
no slot is written above PASS_MAX. With ``ONE_PASS_MAP_VARIANT=widened``
the clamp of both copies is opened, and a difference must be found. The
following table gives both jobs.

=========  ===============================================  ======
Variant    Verdict                                          Wall
=========  ===============================================  ======
rtl        INCONCLUSIVE (exit 2), unmatched registers       0.64 s
widened    NOT-EQUIVALENT (exit 1), at ``ctx_q[197]``       0.43 s
=========  ===============================================  ======

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers en_eq differs, with registers that no name pairs
   Verdict: NOT-EQUIVALENT (exit 1): unmatched-registers names do not pair all registers, and a trace differs whatever the designs power up in, by the prover's word

The eight clock gate enables of the map reset to 1. Outside the scan
cells, which synthesis may not use, the kit's flops reset to 0 only, so
the unit synthesis builds each enable as a flop with inverted data and
output, and the job cannot pair ``en_eq`` by name. The map against its
own cells, without the copy, ends the same way. The widened variant is
found at bits 1 to 3 of one slot's count (``ctx_q[197]`` to ``[199]``).
The trial stays outside
``one-pass-proofs``, and the map rests on SymbiYosys.

3 Proof tasks
=============

The tasks are in formal/one_pass.sby, and ``make -j2 one-pass-proofs``
(formal/one_pass.mk) runs them as separate goals. It passed in 72.4 s
wall. The table gives each task.

===========  ===================  ========  ====================================  =======
Task         Engine               Expected  Verdict                               Wall
===========  ===================  ========  ====================================  =======
map_proof    PDR                  pass      PASS                                  0.76 s
map_widened  PDR                  fail      FAIL, ``a_slot_passes`` at step 3     1.10 s
load_proof   PDR                  pass      PASS                                  12.7 s
load_wide    bounded, 140 steps   fail      FAIL, ``a_load_passes`` at step 114   52.5 s
load_reach   bounded, 140 steps   fail      FAIL, ``a_no_full_load`` at step 114  58.1 s
===========  ===================  ========  ====================================  =======

PDR proved the solver's property in frame 29 (``Property proved``, 0.64 s
in the engine). The target printed:

.. code-block:: text

   one_pass_map_proof: PASS, rc=0
   one_pass_map_widened: FAIL, rc=0, failed a_slot_passes
   one_pass_load_proof: PASS, rc=0
   one_pass_load_wide: FAIL, rc=0, failed a_load_passes
   one_pass_load_reach: FAIL, rc=0, failed a_no_full_load
   one pass proofs: PASS, every task gave its expected verdict

The verdict of each task is read by formal/window_ready_verdict.py, which
needs the expected status and, for a failure, that assertion alone. A task
that ends in an error, a time-out (1,800 s) or without a verdict line
fails the target. Given a wrong expectation (``make one-pass-map_proof
ONE_PASS_VERDICT_map_proof="FAIL a_slot_passes"``) the target stopped with
``one_pass_map_proof: FAIL, FAIL is expected``.

4 Bad inputs
============

Each part was seen failing on a bad input in the same run, as the table
shows.

===========  ==============================================================  ==================================
Task         Bad input                                                       Result
===========  ==============================================================  ==================================
map_widened  the map's clamp opened to the 4-bit field (counts up to 15)      a_slot_passes fails, step 3
load_wide    slots allowed ``pass_max(10)`` = 5, the wide block's maximum,   a_load_passes fails, step 114,
             while the CMACs keep PASS_MAX = 1                               a load of 4 passes into unit 0
load_reach   the assertion that no load carries exactly PASS_MAX passes      a_no_full_load fails, step 114,
                                                                             a load of 1 pass into unit 0
===========  ==============================================================  ==================================

load_reach shows that real loads reach the assertion of load_proof, so its
pass is not vacuous. The first load comes after some 110 cycles, since
the setup builds a carrier only from the sixth item of a symbol on, and
each of its steps takes 16 cycles.

The solver's bad inputs were first run with PDR too. load_wide then took
170 s alone and 480 s beside load_reach, for a trace of 128 steps, so both
now use a bounded search of 140 steps, which finds a shorter one in under
a minute. Should a change of the RTL push the first load beyond 140
steps, these tasks would end PASS, and the target would fail.

5 Make target
=============

formal/one_pass.mk is included from formal/formal.mk, and
``one-pass-proofs`` is a prerequisite of ``mutant-proofs``. The mutant of
the map is written again on every run, since FORMAL_RTL can change
without its source getting newer. ``make -j2 mutant-proofs`` ran every
task of the mutant proofs with these and passed in 421 s wall, ending
with ``mutant proofs: PASS, every task gave its expected verdict``.

6 Not proved
============

The result rests on the following, which this run does not prove:

* The wiring of icic.sv. That the map is built with ``pass_max(NUM_MACS)``,
  the same expression as the solver's own, and that the solver reads the
  map's slots, is read from the source.
* Power-up and scan. Both parts start in reset, and a scan load can put
  any count into ``set_passes``. Registers without a reset start free,
  but those with one start from their reset values.
* The latch of the bank clock gates. Its model is held open, which keeps
  the function where each bank's load enable covers every write. The
  solver's own gate is covered by the argument of section 1 and is not
  modelled.
* Other widths. Only ``NUM_MACS = 3`` was run.
* A count of at least one. The solver sends a count of 0 around the array
  without a load, and the CMAC's own check of a nonzero count is not proved
  here.
* The sign-off mutants check does not read these proofs.
