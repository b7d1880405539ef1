.. ===========================================================================
.. checks_3.rst
.. Project checks that fail on missing inputs
.. ===========================================================================

=========================
Project checks, third run
=========================

Three of the project's checks could pass without judging anything. The
floorplan check took its signal wire item from the placed DEF, which has no
routed nets, so it reported "0 layers in use, none above Metal5" on every
layout, and it held the die to 7.0 mm2 instead of the outline goals of the
block specification, section 9. The clock check, given a routed database
without a SPEF, extracted it with the kit's nominal rules and judged the
result as the slow corner. The link skew macro passed a corner whose
section was missing, because its callers only looked for FAIL in the logs.

Changes
-------

The table lists what each check now requires.

==========================  ====================================  ===============================================
Check                       Before                                After
==========================  ====================================  ===============================================
Floorplan, die              area below 7.0 mm2                    area at most 6,500,000 um2 and width / height
                                                                  1.59 to 1.61, read from the goals of
                                                                  signoff/icic.limits.toml
Floorplan, signal wires     layers of the placed DEF              wires and vias of the routed DEF
                                                                  (--routed-def), on Metal1 to Metal5 only
Clock check                 SPEF optional, nominal extraction     CHECK_SPEF set and readable
                            or estimate otherwise
Link skew macro             status dropped with keep              a PASS verdict line for each corner
                                                                  (scripts/check_verdicts.py) in every case
==========================  ====================================  ===============================================

The signal wire item fails when the routed DEF is missing, when none of its
signal nets is routed, when a net of two or more pins has no wires, and when
a wire or via reaches a layer above Metal5 or names a via that neither the
DEF nor the LEF defines. CI runs ``place-check`` right after placement, so
``place-check`` judges the placement items only and prints the wire item as
``NOT RUN  signal wires  no routed DEF given (--routed-def)``, with the
summary ``18 passed, 1 not run: signal wires``. A not-run item is not
counted as passed. The new target ``route-wire-check`` (scripts/checks.mk,
also part of ``checks``) runs the placement items again and the wire item on
the DEF beside CHECK_DB, 7_eco.def by default.

Without keep, the link skew macro now stops at the first failing corner.
With keep, both corners run and write the report, and the macro then
returns the status. ``scripts/check_verdicts.py REPORT slow fast`` exits 1
unless each named corner has only passing "Verdict at the CORNER corner"
lines, and 2 when the report cannot be read.

Run
---

The checks ran on 7_eco of the layout built from commit 15c0419, whose
figures equal those of the second run. The slow and fast SPEFs came from
``make CHECKS_DIR=build/checks_h2 check-clocks``, which extracted them with
flow/extract.tcl. Every output is in build/checks_h2.

========================================  ==================================================  =======  ======
Command                                   Result                                              Wall     Status
========================================  ==================================================  =======  ======
make place-check                          18 passed, 1 not run: signal wires                  9.6 s    exit 0
make route-wire-check                     19 passed, 130,593 of 130,657 signal nets routed    13.8 s   exit 0
make check-clocks (with extraction)       PASS at the slow and the fast corner                97.7 s   exit 0
make link-skew                            both verdicts PASS, margins 0.434 and 0.892 ns      8.9 s    exit 0
========================================  ==================================================  =======  ======

The 64 signal nets without wires have fewer than two pins. A few lines of
the reports:

.. code-block:: text

   PASS  die area               3224.00 x 2015.00 um, 6,496,360 um2 (at most 6,500,000)
   PASS  die aspect             width / height 1.6000 (goal 1.59 to 1.61)
   PASS  signal wires           130593 of 130657 signal nets routed, on Metal1, Metal2, Metal3, Metal4, Metal5 with 9 via types, none above Metal5
   clk_core register skew                         0.150 ns  limit  0.000 to  0.600  met
   clk_core insertion                             2.323 ns  limit  0.000 to  3.000  met
   check verdicts: PASS at the slow corner
   check verdicts: PASS at the fast corner

Failing cases
-------------

Each check was run once on a bad input, made as a scratch copy that is not
kept. The before column gives the scripts of commit 15c0419 on the same
input. Of those, the rows of the wider die, the unset SPEF and the runner
that writes nothing were run, and the others are read from the scripts.

=====================================================  ==========================================  ==============================================
Bad input                                              Before                                      After
=====================================================  ==========================================  ==============================================
Placed DEF, die 3,240 x 2,025 um (6.561 mm2)           die area PASS (limit 7.0)                   die area FAIL, place-check exit 2
Placed DEF, die 3,180 x 2,040 um (aspect 1.559)        not judged                                  die aspect FAIL
Routed DEF with its wiring removed                     not judged                                  signal wires FAIL, none of 130,657 routed
Routed DEF missing                                     not judged                                  signal wires FAIL, no routed DEF
Routed DEF with one Metal5 wire moved to TopMetal1     not judged                                  signal wires FAIL, wires on TopMetal1 (1)
Clock check, slow corner, CHECK_SPEF unset             PASS on nominal extraction (insertion       FAIL, CHECK_SPEF is not set
                                                       2.219 ns against 2.323 ns at the corner)
Clock check, CHECK_SPEF naming a missing file          FAIL, cannot read                           FAIL, cannot read
Link skew report with the fast section deleted         no check                                    check_verdicts exit 1
Link skew, keep, CHECK_PNR=true (writes nothing)       exit 0, no report and no FAIL in the logs   FAIL, report cannot be read
Link skew, keep, fast SPEF missing                     exit 0 (the caller's log grep caught it)    slow section written, then exit 1
Link skew, no keep, slow SPEF missing                  both corners run, exit 1                    stops after the slow corner, exit 1
=====================================================  ==========================================  ==============================================

The lines of the failing runs:

.. code-block:: text

   FAIL  die area               3240.00 x 2025.00 um, 6,561,000 um2 (at most 6,500,000)
   FAIL  die aspect             width / height 1.5588 (goal 1.59 to 1.61)
   FAIL  signal wires           130657 signal nets in 7_eco_unrouted.def, none routed
   FAIL  signal wires           wires on TopMetal1 (1)
   check clocks: FAIL: CHECK_SPEF is not set
   check verdicts: PASS at the slow corner
   check verdicts: FAIL: no verdict at the fast corner in link_skew_nofast.rst

The wider die also failed "die as configured" and "pin sides", because the
east pins no longer lie on the die edge.

Not run
-------

The clock check at the typical corner was not run, as in the second run.
``route-wire-check`` is not yet among the targets of ``make ci`` or of the
sign-off's project checks, so it runs only when it is called or through
``checks``. The hand-off calls the link skew macro with keep, and a link
skew miss now ends that recipe with a failing status.
