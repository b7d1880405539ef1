.. ===========================================================================
.. release_1.0.1.rst
.. Release notes of version 1.0.1
.. ===========================================================================

============================
ETAWAH-ICIC release 1.0.1
============================

1 Release
=========

Release 1.0.1 is the layout of release 1.0 with a hand-off that a chip team
can take. The RTL, floorplan, netlist and routed layout are those of 1.0.
``make signoff`` from a fresh clone of commit 844a419 with an empty build
folder built the layout, the hand-off and the whole sign-off run, ended
SIGNOFF PASS with every project check passed and exited 0 (run
make_signoff_1). The release run of the sign-off command on the same
commit ends SIGNOFF PASS with nothing open (run make_signoff_1). The
release is tagged v1.0.1. Its later commits add records and documents only.

2 Changes
=========

The table lists what changed against release 1.0 and the review finding
behind it (Design review findings, G1 to G9).

=========  ====================================================================
Finding    Change
=========  ====================================================================
G1         ``make signoff`` builds from a clean checkout, runs every check after
           a miss and exits non-zero unless the sign-off command ends SIGNOFF
           PASS and each project check passes. The link skew report needs a
           passing verdict for each corner.
G4         The SDC views are written from the delivered layout. Each states
           the reference latency of clk_core at each corner as numbers and
           follows an instance path; ``make handoff-sdc-check`` times them at
           the block's top and under a wrapper.
G5         The integration notes' outline, pin, clock, IR and latency tables
           are generated, the duplicated sections are gone, and the source of
           the macro power is named.
G6         The context-slot reset and window clamp mutants are proved
           unobservable on their units (``make mutant-proofs``).
G7         The floorplan check judges signal wires on the routed DEF and the
           die against the outline goals, and the clock check fails without a
           corner's SPEF.
G8         The records name commits that exist.
=========  ====================================================================

3 Delivered
===========

The hand-off is that of release 1.0, built by ``make handoff`` into
build/handoff. The text views are committed in ``views/``, and
views/MANIFEST.rst gives the size and checksum of every view. The SDC
views are new (section 2), and the other text views are unchanged.

4 Results
=========

The results below come from run make_signoff_1, and equal those of
release 1.0 (runs/signoff.csv).

=====================================  ========================================
Figure                                 Result
=====================================  ========================================
Setup slack, func, slow corner         +0.564 ns
Hold slack, every mode and corner      +0.089 ns
Link skew, worst lane                  lnk_rx_d[4], 0.434 ns margin (slow)
Idle standard-cell power               9.6% of full load
Static IR drop, VDD / VSS              0.166% / 0.213% (signoff_full_3; worst 0.213% in make_signoff_1)
Die                                    3,224 x 2,015 um, 6.496 mm2
=====================================  ========================================

5 Open items and known limits
=============================

No sign-off check is open. These limits are known.

* R28 and R29: the last high phase of lnk_tx_clk can last three clk_core
  periods at a stop, and an rst_n assertion can cut a transmitted word, so
  the partner must reset its receiver first (integration notes, section
  4). Release 1.1 fixes both.
* G2 and G3: shift-mode setup rests on time borrowed at the lockup latch,
  and the shift-mode hold padding costs func setup 0.227 ns. Both change
  the layout and wait for a later release.
* G9: the idle power report's macro figure at full load is about a tenth
  of the access energy. The idle ratio counts standard cells only.
* The reply-queue mutant survivor is argued unreachable, with no proof run.
* Within a chip hierarchy a timer applies the SDC budgets at the leaf pins
  inside the block, past the block's wire from its pin (run
  handoff_sdc_1).
