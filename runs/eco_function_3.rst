.. ===========================================================================
.. eco_function_3.rst
.. Functional ECO rearranged with patches and its own configuration
.. ===========================================================================

=====================================================
Functional ECO, rearranged as the ECO rule asks
=====================================================

Until release 1.1 the tree held the changed RTL, and the ECO's base was
built in a copy with the frozen release's RTL. The specification's ECO
rule asks for the opposite arrangement. rtl/, tb/, model/, tests/ and
design.json now hold the sources of release 1.0.1, so ``make synth
flow-layout`` rebuilds the frozen layout in place. Each later change is a
patch under eco/ (eco/release_1.1.patch, written with git diff between the
two releases' sources, and eco/release_1.1.1.patch), which make applies in
order to a copy in build/eco/src. The copy's cases are generated again and
its design description (build/eco/design.json, scripts/eco_design.py)
leads into the copy. The ECO's sign-off configuration is
signoff/icic_eco.toml, and signoff/icic.toml is that of the frozen design.
The patch script now fills the lists of a plain Tcl template
(scripts/eco_patch.tcl) instead of writing the Tcl line by line.

1 Rebuild with the release 1.1 patch
====================================

``make eco-layout ECO_PATCHES=eco/release_1.1.patch`` ran in the work tree
on a base layout copied from a build of the previous arrangement, whose
routed DEF and netlist passed the 1.0.1 checksums again before the edits.
It took 11 min 53 s of wall time. The results match run eco_function_2
exactly.

==========================================  ==============================================
Item                                        Result
==========================================  ==============================================
Synthesis of the base (rtl/)                equal to the base's of run make_signoff_3
Synthesis of the patched copy               equal to release 1.1's (SHA-256 417dc8f6...)
Cases generated in the copy                 equal to release 1.1's, file by file
Patch report (changed ends, cells)          equal to eco_function_2's
Routed DEF of the ECO                       equal to eco_function_2's (SHA-256 b6c96b30...)
==========================================  ==============================================

2 Frozen base with placement
============================

``signoff run signoff/icic_eco.toml --only lock,frozen,goals`` on that
layout (292 s for frozen). [frozen] now keeps the placement too. The
sign-off check counts 79 changes, which are the 76 cells that the patch
removes (the old logic of the changed ends, removed_cells of the patch
report) and three tie cells of the RX FIFO macro that the detailed
placement after the edits shifted by one to two sites. They are listed
under ``except`` with that reason.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 292 s
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 79 changes
   figures: cells_added=205 cells_removed=76 cells_resized=1 cells_moved=3 nets_rerouted=567

The goals of the ECO's configuration bound these figures at what the
patch needs (205, 76, 3 and 567), and passed. The partial run could not
judge the locked goals, whose figures come from other checks. Sign-off
counts 567 rerouted nets where the project's report (scripts/eco_report.py)
counts 362 nets whose wiring changed. The difference was not analysed.

3 Not done
==========

The copied cones were not minimized. The patch copies 179 cells where the
changed logic needs about 18, and the worst register end of the release,
fetch_q[1], is an ECO end with +0.682 ns (+1.373 ns before the ECO). A
smaller patch changes the layout and waits for a later release.
