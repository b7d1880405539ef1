.. ===========================================================================
.. release_1.rst
.. Release sign-off run of version 1.0
.. ===========================================================================

==========================
Release run, version 1.0
==========================

The sign-off command ran every check with ``--release`` on the layout,
views and configuration of commit 035115c, with the record of
signoff_full_3 in runs/signoff.csv, on twelve jobs in 24 minutes. It ends
SIGNOFF PASS with nothing open.

.. code-block:: text

   PASS  lock, rebuilt, design, bench, size, coverage, placement, structure,
         antenna, grid, crossings, macros, equiv, parasitics, electrical,
         corners, slack, mutants, constrained, exceptions, clocks, sdc,
         gatesim, routing, power, ir, lvs, drc, rtl, goals, record
   N/A   frozen (the configuration freezes nothing), levels (no macro is a
         hardened block), faults (no fault is listed)
   SIGNOFF PASS icic: 31 passed; not applicable: frozen, levels, faults

The figures equal those of signoff_full_3, and the record check found all
18 within their bounds. A CI run from a fresh clone of the same commit,
with an empty home folder (``.ci/run``), passed in the same hour.

In that clone ``make handoff`` then rebuilt every view: the eleven text
views equal those committed in ``views/`` byte for byte, and the netlists'
checksums equal those of views/MANIFEST.rst. The SPEF files differ only in
their date line (3 bytes of the typical file); the GDS differs in its
checksum and was not compared further.

Not run here: ``make signoff`` from a clean checkout in one piece. Its
parts ran in the work tree on the committed files (``make views``, the
whole run signoff_full_3, the project checks of checks_2), and CI rebuilt
the layout from a fresh clone.
