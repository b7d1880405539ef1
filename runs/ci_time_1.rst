.. ===========================================================================
.. ci_time_1.rst
.. CI with its independent steps side by side
.. ===========================================================================

==================
CI time, first run
==================

1 Steps side by side
====================

CI ran its eight steps one after another and took 1,602 to 2,055 s in the
rehearsals of release 1.1.1, against an aim of 30 minutes. ``make ci`` now
starts a second make with six jobs and output kept per target, so that a
step's output is printed whole when the step ends. The steps stay as they
were, and they are ordered by what they read:

* model-test, function-check and the synthesis start together.
* equivalence and the layout build start when the synthesis ends.
* place-check, early-check, route-check, route-wire-check and
  equivalence-layout start together when the layout exists.

The layout is built once, in a make of its own with one job. The stock
flow runs its GDS steps as goals of one make call, and they race when
jobs are shared. That make prints one warning that it resets the job
server. Its output is not held back, so the flow's lines run between the
blocks of the other steps.

2 Run
=====

The rehearsal ran on commit 95773dc with the changes of this work not yet
committed (the CI section of the Makefile, .ci/run, the scripts that lost
their docstrings, banners and documents). A clone would have lacked them,
so the working tree was copied, its build link replaced by an empty
folder, and ``.ci/run`` started in the copy with an empty home folder and
no environment but the search path, the terminal type and the temporary
folder. The kit's and the flow's folders came from the Makefile's
defaults. It exited 0 after 1,226 s. Other jobs shared the machine during
the run (load average 4 to 16 on 15 cores), so the times are on the high
side. Lines of its output follow.

.. code-block:: text

   201 passed, 3 xfailed in 25.48s
   PASS  bench        16 of 16 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 17 s
   PASS  mutants      2 of 2 items passed, 224 s
   18 passed, 1 not run: signal wires
   PASS  signal wires           130059 of 130123 signal nets routed, on Metal1, Metal2, Metal3, Metal4, Metal5 with 12 via types, none above Metal5
   19 passed
   PASS  exceptions   3 of 3 items passed, 79 s
   PASS  constrained  19 of 19 items passed, 80 s
   PASS  sdc          21 of 21 items passed, 80 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  routing      6 of 6 items passed, 679 s
   CI time: 1226 s

Both steps of the equivalence chain ended equivalent, the RTL against the
synthesized netlist with the checker's wall time 29.2 s, and that netlist
against the routed layout's netlist in 9.6 s. The synthesis ran once. The
layout's make found the netlist up to date and went straight to the flow.

3 Time
======

The table gives each step's start and end in seconds from the start of
``.ci/run``. A step ends when make prints its output, and the layout ends
at the last copy of the timing round.

======================  ================  =======  =======  =======
Step                    Starts after      Start    End      Wall
======================  ================  =======  =======  =======
synthesis               ``make ci``       2        24       22
model-test              ``make ci``       2        28       26
equivalence             synthesis         24       53       29
function-check          ``make ci``       2        226      225
layout build            synthesis         24       544      520
place-check             layout build      544      551      7
route-wire-check        layout build      544      554      10
equivalence-layout      layout build      544      556      12
early-check             layout build      544      626      82
route-check             layout build      544      1,226    682
======================  ================  =======  =======  =======

The longest chain is the synthesis, the layout build and route-check
(1,224 s), and its routing item alone took 679 s. The table compares CI's
time with the earlier rehearsals.

===============================  ========================  ==========
Figure                           Before (steps in turn)    This run
===============================  ========================  ==========
CI wall time                     1,602 to 2,055 s          1,226 s
Margin to 30 minutes (1,800 s)   -255 to +198 s            +574 s
Sum of the step times            not recorded              1,615 s
===============================  ========================  ==========

The earlier rehearsals built release 1.1.1's base and ECO, a longer build
than the one layout of this commit, so the two columns differ in more than
the order of the steps.

4 Fault targets
===============

The fault targets, which CI does not run, were run afterwards in the same
copy on its layout, to see the two scripts whose docstrings went still
make their bad inputs. ``make equivalence-layout-fault
place-check-fault`` exited 0 in 25 s:

.. code-block:: text

   swap_gate: _163044_ sg13g2_and2_1 -> sg13g2_or2_1, output _066242_, in the data cone of u_out.car_out_data[0]$_DFFE_PN0P_
   layout equivalence fault: PASS, difference found at _163044_
   move_macro: u_gs_a1.u_macro from (10.08, 1247.4) N to (40.08, 1247.4) N
   FAIL  macro keep-outs        u_gs_a1.u_macro east -20.0 um
   place-check-fault: PASS, the moved macro fails

The swapped gate is another than in run ci_checks_1, because this layout
has no functional ECO.

5 Not checked
=============

The lock item was not applicable, since no locked limits lay beside the
copy. CI proper has them beside its clone and judges it. The rehearsal ran
once, in a copy rather than a clone, and the steps' figures of the layout
belong to the work in progress toward release 1.2, not to a release.
