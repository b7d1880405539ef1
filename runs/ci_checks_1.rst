.. ===========================================================================
.. ci_checks_1.rst
.. Layout equivalence, early and placement checks for CI
.. ===========================================================================

====================
CI checks, first run
====================

The proof of the layout's netlist compared the RTL directly with a
placement and had not ended after 34 minutes, so CI could not run it. It
now runs as the second step of a chain. ``make equivalence`` proves the
synthesized netlist against the RTL, and ``make equivalence-layout`` proves
the routed layout's netlist against that synthesized netlist, in the
functional mode. Both steps, the early checks and the placement check were
run on the inputs of release 1.1, and each check was also run on a bad
input.

Steps
-----

The table lists what each target runs. RELEASE stands for the folder of the
release build of 1.1, and BASE for its rebuilt base release 1.0.1
(``release_base/build`` below it).

===============================  ==============================================================
Target                           What it runs
===============================  ==============================================================
``equivalence``                  The equivalence checker, synthesized netlist against the RTL
``equivalence-layout``           The router writes the netlist of ``EQ_LAYOUT`` (a database, or
                                 a netlist taken as it is). ``scripts/drop_outputs.py`` takes
                                 ``scan_out`` off copies of it and of ``EQ_SYNTH``, and the
                                 checker proves the two with ``scan_en`` held at 0 and
                                 ``test_mode`` free. Only a proof passes.
``equivalence-layout-fault``     The same, after ``scripts/swap_gate.py`` has turned the AND2
                                 nearest the D pin of the first register that matches
                                 ``EQ_FAULT_REGISTER`` into an OR2. It passes only when the
                                 checker reports a difference and names that gate.
``early-check``                  ``flow/def_vias.py`` on ``PLACE_DEF``, then the sign-off
                                 command's early run with four jobs
``place-check``                  ``scripts/check_floorplan.py`` on ``PLACE_DEF`` and
                                 ``PLACE_SCAN_DEF``
``place-check-fault``            ``scripts/move_macro.py`` moves ``PLACE_FAULT_MACRO``
                                 (``u_gs_a1.u_macro``) by ``PLACE_FAULT_DX`` (30 um) in a copy
                                 of ``PLACE_DEF``, and the placement check must then fail on a
                                 macro item
===============================  ==============================================================

The defaults are this build's files: the synthesized netlist, 7_eco.odb,
and the placement that eco-function copies from the base release. The run
named them on the command line:

.. code-block:: text

   make equivalence-layout EQ_LAYOUT=RELEASE/flow/results/ihp-sg13g2/icic/base/7_eco.odb \
        EQ_SYNTH=RELEASE/synth/icic_synth.v
   make place-check PLACE_DEF=BASE/flow/results/ihp-sg13g2/icic/base/3_place.def \
        PLACE_SCAN_DEF=BASE/flow/results/ihp-sg13g2/icic/base/3_1_place_scan.def

The proof of the synthesized netlist against the RTL that the release
build kept was of an earlier netlist, which still held
``u_solver.flush_seen_q``. The synthesis stamp of the release netlist
equals that of this tree's RTL, constraints and synthesis script, so the
first step was run again on it, with ``make -o build/synth/icic_synth.v
equivalence`` and the release build's synthesis folder copied into this
build.

Run
---

Every target passed on the real inputs, as the table shows. Wall times are
those of the whole make call, with the checker's own wall time and peak
memory in parentheses.

==================================================  ======================================================  ============================
Target and input                                    Result                                                  Wall
==================================================  ======================================================  ============================
``equivalence``, release netlist                    equivalent                                              27.9 s (27.8 s, 1.47 GB)
``equivalence-layout``, 7_eco.odb                   equivalent, 53,731 compare points                       11.1 s (9.3 s, 0.39 GB)
``equivalence-layout``, hand-off ``icic.v``         equivalent                                              9.2 s (8.5 s, 0.36 GB)
``early-check``, base 3_place.def                   SIGNOFF PARTIAL, sdc, constrained, exceptions passed    139.1 s
``place-check``, base placement                     18 passed, 1 not run: signal wires, exit 0              7.4 s
==================================================  ======================================================  ============================

The router wrote the layout's netlist in 1.5 s and 0.64 GB, and it equals
the hand-off ``icic.v`` byte for byte. The checker dropped the fill cells
and the antenna diodes of the layout. The messages of the checker are kept
with the tool notes (Tools, section 6). In the early run the lock item was
not applicable, because no locked limits lay beside the working copy. It
printed:

.. code-block:: text

   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 137 s
   PASS  constrained  19 of 19 items passed, 137 s
           note: timed by set_max_delay alone, with no port budget: lnk_rx_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 137 s

Failing cases
-------------

Each check was run on a bad input made by its fault target or by a
variable of that target. The table gives the result.

==================================================  ==========================================================  ========
Bad input                                           Result                                                      Wall
==================================================  ==========================================================  ========
``remap33232`` (AND2 to OR2), cone of               difference at ``car_out_valid``, gate named as suspect,     32.4 s
``u_out.car_out_data[0]``                           fault target passes
``_125967_`` (AND2 to OR2), cone of                 no answer, so the proof fails, and the fault target         51.3 s
``u_solver.u_setup.prod_q[0][10]``                  fails too, as it wants a difference
``u_gs_a1.u_macro`` 30 um east of its keep-out      macro keep-outs FAIL, exit 1, fault target passes           8.8 s
``u_gs_a1.u_macro`` not moved (PLACE_FAULT_DX=0)    every item passes, fault target fails                       7.5 s
==================================================  ==========================================================  ========

The lines of the fault targets:

.. code-block:: text

   swap_gate: remap33232 sg13g2_and2_1 -> sg13g2_or2_1, output _085193_, in the data cone of u_out.car_out_data[0]$_DFFE_PN0P_
   layout equivalence fault: PASS, difference found at remap33232
   swap_gate: _125967_ sg13g2_and2_1 -> sg13g2_or2_1, output _029208_, in the data cone of u_solver.u_setup.prod_q[0][10]$_DFF_P_
   layout equivalence fault: FAIL, exit 2, where exit 1 naming _125967_ is wanted
   move_macro: u_gs_a1.u_macro from (10.08, 1247.4) N to (40.08, 1247.4) N
   FAIL  macro keep-outs        u_gs_a1.u_macro east -20.0 um
   1 failed, 17 passed, 1 not run: signal wires
   place-check-fault: PASS, the moved macro fails
   place-check-fault: FAIL, exit 0 without a failing macro item

``remap33232`` is a gate of the functional ECO. The solver fault shows
that a change deep in a datapath can end as no answer rather than as a
difference, because the registers are free and no run from power-up to an
output was found. CI fails on it all the same, since only a proof passes.
The checker's exit codes are listed with the tool notes (Tools, section 4).

Not run
-------

The early checks were not run on the placement with the moved macro. The
project runs the sign-off command and does not test its checks, and an
early run does not judge macro positions on this kit (the placement item
above is not applicable), so the macro rules rest on the placement check.
The placement check's signal wire item needs the routed DEF and is judged
by ``route-wire-check``. The former proof of the RTL against the placement
was not run again. The layout proof is not a register-by-register claim,
because the scan lockup latch has no partner in the synthesized netlist.
The pairing by register, clock, reset and edge is left to the sign-off
command's equiv check.
