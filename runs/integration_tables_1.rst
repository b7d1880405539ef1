.. ===========================================================================
.. integration_tables_1.rst
.. First runs of the integration table generator
.. ===========================================================================

=============================
Integration tables, first run
=============================

``scripts/integration_tables.py`` writes the outline, pin position, clock,
supply and reference latency tables of the integration notes into
doc/integration_tables.rst. It reads views/icic.lef, views/icic_func.sdc,
views/icic_shift.sdc, runs/checks_2.rst, runs/signoff.csv and
runs/signoff_full_3.rst. Each run took under a second.

The recorded figures in runs/signoff.csv hold no IR drop, so the script
reads the static drop from the figure table of signoff_full_3 and checks
that record's die and power against the CSV and the LEF.

Runs on bad inputs
==================

Each bad input below made the script stop with exit status 1 and write
nothing. The views of the hand-off do not state the reference latency
yet, so ``make integration-tables`` fails on them as it should.

.. code-block:: text

   $ make integration-tables
   integration tables: FAIL: views/icic_func.sdc: no line sets icic_core_latency(slow,early),
     icic_core_latency(slow,late), icic_core_latency(typ,early), icic_core_latency(typ,late),
     icic_core_latency(fast,early), icic_core_latency(fast,late)

   $ python3 scripts/integration_tables.py --views MOCK --lef icic_no_lnk_rx_d4.lef ...
   integration tables: FAIL: icic_no_lnk_rx_d4.lef: pins missing: lnk_rx_d[4]

   $ python3 scripts/integration_tables.py --views MOCK --checks checks_no_insertion.rst ...
   integration tables: FAIL: checks_no_insertion.rst: no row 'clk_core insertion, slow / fast'

   $ python3 scripts/integration_tables.py --views TYPO ...
   integration tables: FAIL: TYPO/icic_func.sdc:72: cannot read the reference latency:
     set icic_core_latency(typ,late) 1,650

   $ python3 scripts/integration_tables.py --latency-pending --views HALF ...
   integration tables: FAIL: only HALF/icic_func.sdc states the reference latency

MOCK is a copy of the two SDC views with six ``icic_core_latency`` lines of
made-up values added, TYPO the same with a comma in one value, and HALF
has the lines in the functional view only. The LEF had the pin
lnk_rx_d[4] taken out, and the checks record the clk_core insertion row.

Good runs
=========

With the MOCK views the script wrote every table, the latency table
included, to a scratch file, which was not kept because its latency values
are made up. A second mock in the form of the coming views (clock periods
as numbers in ``create_clock``, latency with four decimals, the latency
also used inside ``expr`` and ``info exists``) was read as well, and its
values appeared in the table as written.

The committed doc/integration_tables.rst was written from the hand-off
views with ``--latency-pending``, which is allowed only when neither SDC
view has an ``icic_core_latency`` line, and puts a sentence saying so in
place of the latency table:

.. code-block:: text

   $ python3 scripts/integration_tables.py --latency-pending
   integration tables: NOT GENERATED: latency table, the SDC views state no icic_core_latency line
   integration tables: wrote doc/integration_tables.rst from views/icic.lef, views/icic_func.sdc,
     views/icic_shift.sdc, runs/checks_2.rst, runs/signoff.csv, runs/signoff_full_3.rst

The integration notes with the generated file were read by docutils 0.19
without a warning.

Macro power of the idle power report
====================================

The SRAM macros row of views/idle_power.rst was checked against the kit's
typical Liberty views of the two macros. Two runs were made:

* The RTL of the workload run (``+test=workload``) ran in the simulator
  with a wrapper that counted, in the report's window of 5,000 cycles from
  1 ms on, the clock edges at each macro port, the state of MEN, WEN and
  REN at each edge, their duties and the transitions of the data and
  address pins. At every edge MEN was high exactly when WEN or REN was.
  The wrapper stayed in a scratch folder and is not kept.
* The layout tool's power command priced one 1024x64 macro on a 100 MHz
  clock with chosen enable activity. With MEN and WEN high together on one
  edge in 20, it gave 0.031 mW for an access energy of 110.9 pJ, the
  product of the two 5% duties, where the accesses draw 0.555 mW. The
  command weights the states of the clock pin's table by the product of
  the pin duties.

The counts priced in both ways give the figures below (mW, typical
corner).

=============================  ==========  ====================  ================
Macros                         Report      As the command        Per access
                                           prices them           state
=============================  ==========  ====================  ================
Ten 1024x64                    \-          0.358                 3.796
Two 256x32 FIFO                \-          0.065                 0.675
Leakage of all twelve          \-          0.008                 0.008
All twelve                     0.435       0.431                 4.479
=============================  ==========  ====================  ================

The ten 1024x64 macros took 749 writes and 905 reads in the window, the
two FIFO macros 502 writes and 502 reads. The report's macro figure is
about ten times too low at full load, and its idle figure is the leakage.
The idle ratio counts the standard cells only and stands. Not checked:
whether the sign-off command's power figure (115.3 mW, signoff_full_3)
prices the macros in the same way, and the count on the layout's netlist
rather than the RTL.
