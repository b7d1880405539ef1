.. ===========================================================================
.. power_baseline_1.rst
.. Full-load power of release 1.1.1 reconciled
.. ===========================================================================

==================================
Power baseline of release 1.1.1
==================================

Three power figures have been published for the delivered layout of
release 1.1.1 (build/eco/layout/7_eco, about 113,000 cells and 12 SRAM
macros, clk_core at 9.259 ns). Sign-off gives 115.3 mW at full load. The
idle power report gives 85.6 mW of standard cells and 0.46 mW of macros,
and the macro power estimate gives 4.48 mW for the macros. This run
measures where they differ and sets one full-load figure for the hand-off.

1 The three figures
===================

The table gives what each figure rests on. Every figure is taken at the
typical corner (1.20 V, 25 C) with the kit's typical Liberty views.

==================  ===============================  ===============================  ===============================
Item                Sign-off power                   Idle power report, full load     Macro power estimate
==================  ===============================  ===============================  ===============================
Source              ``signoff run ... --only         views/idle_power.rst             views/macro_power.rst
                    power``                          (scripts/idle_power.py)          (scripts/macro_power.py)
Window              whole +test=workload run,        +test=workload, 1,000,000 to     same window as the idle power
                    0 to 2,088,030 ns, cycles        1,046,295 ns, cycles 108,003     report
                    0 to 225,514                     to 113,003 (5,000)
Activity            bench in Verilator on the        bench in the simulator on the    the simulator's runs on the
                    final netlist, no cell delays,   layout's netlist, no cell        layout's netlist, macro ports
                    toggle count and high time of    delays, VCD of the window read   only, enables at each rising
                    every pin (467,089, 100%)        by the router, no pin left       clock edge
                                                     unannotated
Parasitics          sign-off's own typical           icic_typ.spef (flow/extract.tcl  none
                    extraction                       at typ)
Power engine        sign-off's (OpenROAD)            the router's power command       the macro Liberty tables,
                                                                                      summed per edge
Counts              clock tree, registers,           clock tree, registers and        the 12 macros: access energy,
                    combinational cells, macros,     combinational cells (85.647),    pin tables and leakage, no net
                    internal, switching and          macros apart, internal,          switching
                    leakage, no glitches             switching and leakage
Macro figure        0.487 mW (tables weighted by     0.463 mW (same weighting)        4.479 mW (each access priced
                    the product of enable duties)                                     by its own clock-pin table)
Full load           115.324 mW                       85.647 + 0.463 = 86.110 mW       4.479 mW (macros alone)
==================  ===============================  ===============================  ===============================

2 Sign-off run
==============

No sign-off power run had been made in the rebuild of release 1.1.1
(commit 3d64816), so it was run there with its output in the build folder:

.. code-block:: text

   $ signoff run signoff/icic_eco.toml --only power -j 2 --out /var/cache/h-analysis-build/power
   PASS  power        4 of 4 items passed, 562 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=115.32

The figure equals that of run make_signoff_4 (115.324 mW). The report
gives the parts below, in mW.

========================  ==========
Figure                    Value
========================  ==========
Internal                  86.234
Switching                 29.056
Leakage                   0.034
Clock tree                35.168
Registers                 69.226
Combinational             10.443
Macros                    0.487
Workload                  2,088,030 ns, 240,800 nJ
========================  ==========

3 Measurements
==============

Three more measurements separate the window from the power engine. Their
scripts stay in the build folder and are not committed.

* Sign-off ran once more with a configuration that includes
  signoff/icic_eco.toml and adds ``[power] from_ns = 1000000`` and
  ``to_ns = 1046295``, the report's window. It passed with 117.95 mW.
* A router session read 7_eco.odb, sign-off's typical extraction, its port
  loads and the activity of each of its two runs, and reported power.
* flow/extract.tcl extracted 7_eco.def at the typical corner. Every net of
  its SPEF has the same total capacitance as in sign-off's extraction, and
  the router session gave the same figures with either file.

The table gives the four combinations of engine and window, in mW. The
router session defines no clocks, so its clock tree is counted with the
combinational cells.

=============================  =============  ===========  ==============  ==========  ==========
Engine, window                 Clock tree     Registers    Combinational   Macros      Total
=============================  =============  ===========  ==============  ==========  ==========
Sign-off's, whole run          35.168         69.226       10.443          0.487       115.324
Sign-off's, report's window    35.262         72.817       9.405           0.463       117.948
Router's, whole run            45.505 (both)  41.367       \-              0.487       87.358
Router's, report's window      44.561 (both)  41.085       \-              0.463       86.109
Idle power report              35.263         41.043       9.342           0.463       86.110
=============================  =============  ===========  ==============  ==========  ==========

The router on sign-off's activity of the report's window gives the
report's figure to 0.001 mW. The two engines agree on the clock tree,
combinational cells, macros, switching power (29.056 mW on the whole run in
both) and leakage, and differ only in the internal power of the registers.

One sg13g2_sdfrbpq_1 alone, clocked at 108 MHz with its data static, shows
the difference. The kit's Liberty gives its CLK pin seven tables with a
``when`` condition and one without.

=========================================  ===================
Power of one flop                          Internal (uW)
=========================================  ===================
Sign-off's engine (openroad and sta)       4.719
The router's power command                 2.340
One CLK table per edge, by hand            2.322
=========================================  ===================

Sign-off's engine adds the table without a condition to the conditional
table whose state holds, so it prices each clock edge of a scan flop about
twice. The same flop in the layout (u_cfg.crc_errors_q[0]) reads 4.667 uW
in sign-off's instance table and 2.315 uW in the router.

4 The gap between 115.3 and 85.6 mW
===================================

The table takes sign-off's figure to the report's figure one item at a
time, in mW.

===========================================  =======  =======
Step                                         Change   Figure
===========================================  =======  =======
Sign-off, whole workload run                 \-       115.324
Window of 5,000 steady cycles from 1 ms      +2.624   117.948
Engine with one CLK table per register edge  -31.839  86.109
Project's extraction in place of sign-off's  0.000    86.109
Simulator's VCD and the func SDC             +0.001   86.110
Macros taken apart (report row)              -0.463   85.647
===========================================  =======  =======

Taken in the other order, the engine accounts for 27.966 mW on the whole
run and the window for -1.249 mW. Either way almost the whole gap is the
registers' clock pin energy, which sign-off counts twice. The window adds
or removes 1 to 3 mW depending on the engine, and the parasitics and the
simulator make no difference.

The macros are a separate error. Sign-off (0.487 mW) and the report
(0.463 mW) both weight the clock-pin tables of a macro by the product of
the MEN, WEN and REN duties, where the enables of one access are asserted
together. Priced per access, the same window draws 4.479 mW, of which
4.234 mW is access energy, 0.236 mW pin tables and 0.008 mW leakage.

5 Hand-off figure and method
============================

The full-load figure for the hand-off is **90.1 mW** at the typical corner:
85.647 mW of standard cells from the router's power command and 4.479 mW of
SRAM macros from the macro model, both over the 5,000 cycles of
+test=workload from 1,000,000 ns to 1,046,295 ns, on the layout's netlist
with the project's typical extraction. Sign-off's 115.3 mW stays its own
figure, and it is about 28 to 32 mW high in the registers for the reason
above.

A saving in the next release must be measured the same way: ``make
handoff`` on the new layout, the same bench and cases, the +test=workload
run with the same window, the typical corner, and the standard-cell
full-load total of the idle power report plus the full-load total of the
macro power estimate. The window lies in the steady symbol stream, and the
report fails if it carries no traffic. If the workload changes, both
releases are measured on the new workload. Sign-off's power_mw is recorded
beside the figure but is not used for the saving, because its register
term doubles any change in clock-pin energy and its macro term shows about
a tenth of a change in accesses.

Not checked here: other corners, the idle window under sign-off's engine,
and glitch power, which none of the three figures counts.
