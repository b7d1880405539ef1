.. ===========================================================================
.. integration_tables_2.rst
.. Integration tables from one release run and its layout
.. ===========================================================================

==============================
Integration tables, second run
==============================

The generated tables of the integration notes mixed the records of two
layouts. The clock table came from run checks_2, which measured the
layout of release 1.0 (commit 2941bfd), while the outline and supply
tables came from make_signoff_3 on the layout of release 1.1. The worst
receive lane margin in the prose came from make_signoff_2, whose layout
predates the solver's flush give-up, and differed from the link skew
report in ``views/``.

1 Changes
=========

``scripts/integration_tables.py`` now takes every figure from one release
run and from ``views/``. The run is named by ``--run`` and defaults to the
make_signoff record with the highest number. The script checks that:

* the LEF, the two SDC views and the link skew report equal their size and
  SHA-256 in ``views/MANIFEST.rst``,
* the record names the manifest's layout in a table headed ``Layout file``
  and ``SHA-256``, by the routed netlist ``icic.v`` (and ``icic_pg.v`` if
  given),
* the record's figure table, headed with the run's name, equals
  ``runs/signoff.csv`` to the digits it gives, and the die, power and cell
  count of its item table equal the CSV and the LEF.

The GDS is refused as the layout's name, because its header holds the
time at which it was written (BGNLIB, 2026-12-23 04:35:25 in the GDS of
the 1.1 hand-off), so two builds of one layout differ in their sums. The
manifests of commits 2941bfd and 24fc9b8 list the same routed netlist of
release 1.0 and two different GDS sums.

The clock table takes the clock check's lines of each corner that the
record gives under a line ending in "at the CORNER corner:", and names the
corners that it leaves out. A link table of the worst lane of each
direction and corner, read from ``views/link_skew.rst``, was added. The
utilization row was removed, because it measures the placement of the
base release before the clock tree and is in no record of a 1.1 run. The
option ``--latency-pending`` was removed, because both SDC views state the
reference latency.

The records of make_signoff_3 and checks_2 each gained a layout table.
That of make_signoff_3 holds the sums of the build that wrote the views of
commit d14a78e, which the run's rebuilt check found equal to its own, and
that of checks_2 the sums in views/MANIFEST.rst of commit 2941bfd.

The table compares the figures of the integration notes before and after.

=======================================  =================================  ==================================
Figure                                   Before                             After
=======================================  =================================  ==================================
clk_core insertion                       2.323 / 1.072 ns slow / fast       2.326 ns slow (make_signoff_3)
                                         (checks_2)
lnk_rx_clk insertion                     0.908 / 0.376 ns (checks_2)        0.914 ns slow (make_signoff_3)
clk_core register skew                   0.150 / 0.103 ns (checks_2)        0.153 ns slow (make_signoff_3)
Utilization before the clock tree        62.4% (checks_2)                   removed
Worst receive lane margin, slow / fast   0.430 / 0.890 ns in the prose      0.429 / 0.890 ns, generated
                                         (make_signoff_2)                   (views/link_skew.rst)
SRAM macros at full load, report row     0.435 mW (report of release 1.0)   0.463 mW (views/idle_power.rst)
=======================================  =================================  ==================================

2 Runs
======

Each run took between 0.18 and 0.28 s of wall time. ``make
integration-tables`` wrote doc/integration_tables.rst:

.. code-block:: text

   integration tables: run make_signoff_3, layout icic.v b5921e704d47... of views/MANIFEST.rst, 5 figures of runs/signoff.csv checked against the record
   integration tables: wrote doc/integration_tables.rst from views/MANIFEST.rst, views/icic.lef, views/icic_func.sdc, views/icic_shift.sdc, views/link_skew.rst, runs/make_signoff_3.rst, runs/signoff.csv

``--run make_signoff_3`` wrote the same tables. The integration notes with
the generated file were read by docutils 0.19 without a warning.

3 Runs on bad inputs
====================

Each bad input below made the script exit 1 and write nothing. The
scratch inputs are copies of the committed files with the change given,
in build/integration_tables, and are not kept.

=================================================  ===============================================================
Input                                              Message
=================================================  ===============================================================
``--run checks_2`` (layout of release 1.0)         runs/checks_2.rst: measured another layout: icic.v
                                                   81f0dcb10005... against b5921e704d47... in views/MANIFEST.rst
``--run make_signoff_2`` (no layout table)         expected one table headed 'Layout file / SHA-256', found 0
``--run make_signoff_4`` (no record yet)           runs/make_signoff_4.rst: no such file
make_signoff_3 with an icic.gds row                layout file icic.gds is not one of icic.v, icic_pg.v
make_signoff_3, clk_core insertion MISSED          clk_core insertion is not met at the slow corner
make_signoff_3 without "at the slow corner:"       clock check line under no 'at the CORNER corner:' line
signoff.csv with power_mw 115.316                  power_mw 115.324 against 115.316 in .../signoff.csv
views/link_skew.rst with 0.430 for 0.429           link_skew.rst differs from the SHA-256 that MANIFEST.rst lists
=================================================  ===============================================================

A copy of make_signoff_3 with clock lines at the fast corner added (made-up
values) was read, and the clock table then gave slow / fast and named the
typical corner as left out.

4 Scan chain at the lockup latch
================================

The integration notes place ``u_lnk_rx.fall_frame_q`` just before the
lockup latch ``scan_lockup_8``, which run signoff_full_3 showed on the
layout of release 1.0. The routed netlist of the 1.1 hand-off, whose
SHA-256 equals views/MANIFEST.rst (b5921e704d47...), was read with grep,
and the latch's D input is driven from that flop through one buffer:

.. code-block:: text

   sg13g2_buf_1 max_cap18779 (.A(\u_lnk_rx.fall_frame_q ),
       .X(net18763));
   sg13g2_dllrq_1 scan_lockup_8 (.D(net18763),

5 Not checked
=============

The layout sums in the record of make_signoff_3 were not printed by that
run. They are those of the build that wrote the views which its rebuilt
check found equal. The record of make_signoff_3 gives the clock check at
the slow corner only, so the clock table has no typical or fast figure.
The macro accesses of section 7.1 of the integration notes were not
counted again on the RTL of release 1.1.
