.. ===========================================================================
.. macro_power_1.rst
.. Macro power estimate and unrouted net classes
.. ===========================================================================

==================================================
Macro power estimate and unrouted nets, first run
==================================================

The idle power check gives 0.463 mW at full load for the twelve SRAM macros.
That figure comes from the router's power command and holds about a tenth
of the access energy found below. This fits a command that weighs each
conditional table of a macro's clock pin by the product of the enable
duties, as if MEN, WEN and REN were independent, while the enables of one
access are asserted together. The command's own computation was not
checked.

The floorplan check's signal wire item passed with "130722 of 130862 signal
nets routed" and did not say what the other 140 nets were.

Changes
-------

scripts/macro_power.py runs the bench's idle and workload runs on the
layout's netlist, records only the ports of the macros, and counts every
edge of a macro pin with the enables that held before its time step. Each
edge is matched to exactly one internal power table of the macro's Liberty
at the typical corner, read from the kit at run time, and the energies are
summed over the same windows as the idle power check. The cell leakage is
added. The script fails on a Liberty statement that it cannot parse, an
internal power group without both tables, an indexed table, a clock pin
without tables, an edge that matches no table or two, a powered pin that
changes without a table, an unknown value at a counted edge, and a workload
window without any macro access. The new target ``make macro-power``
(scripts/checks.mk) writes the report to build/checks/macro_power.rst unless
MACRO_POWER_REPORT names another file.

The signal wire item now sorts every signal net without wires into a named
class, and it prints the count and an example of each. Nets without pins,
unconnected cell outputs and input ports without load need no wire. Floating
cell inputs, output ports without a driver, one-pin nets of unknown
direction and unrouted nets of two or more pins fail the item, and so does
any net that falls in no class. The directions come from the LEF pins and
the DEF's PINS section.

Run
---

Both scripts ran on the working tree of c549e1e with these changes, against
the delivered layout of release 1.1 (7_eco.odb and 7_eco.def). The netlist
came from ``make build/checks/scan/netlist.v`` on 7_eco.odb and equals the
hand-off's icic.v. Outputs are in build/checks, build/bad_inputs,
build/route_wire_real and build/route_wire_bad.

=======================  ==============================================  =======  ======
Command                  Result                                          Wall     Status
=======================  ==============================================  =======  ======
make macro-power         4.479 mW at full load, 0.0082 mW at idle        47.8 s   exit 0
make route-wire-check    19 passed, 130,722 of 130,862 nets routed       12.3 s   exit 0
=======================  ==============================================  =======  ======

CHECK_DB named the delivered 7_eco.odb, and CHECK_RESULTS and ROUTED_DEF its
results folder and 7_eco.def. MACRO_POWER_REPORT named views/macro_power.rst.
The windows are those of the idle power check: 5,000 cycles of the workload
from 1 ms, and 4,796 quiet cycles of the idle run from 5,477.1 ns.

The table compares the two figures.

====================  ====================  =====================
Macros                Power command (mW)    Macro model (mW)
====================  ====================  =====================
Full load             0.463                 4.479
Idle                  0.008                 0.0082
====================  ====================  =====================

Of the 4.479 mW, 4.234 mW is the energy of the clock pin tables, 0.236 mW
that of the address, data, enable and mask pins, and 0.0082 mW leakage. In
the idle window no clock edge reached any macro, so the idle figure is the
leakage alone. The clock pin tables that carried the accesses are scalar,
have no related pin, and give energy on the rising edge only.

================================  ======  ========================  ===========
Macro                             Pin     When                      Energy (pJ)
================================  ======  ========================  ===========
RM_IHPSG13_1P_1024x64_c2_bm_bist  A_CLK   A_MEN & !A_WEN & A_REN        91.8272
RM_IHPSG13_1P_1024x64_c2_bm_bist  A_CLK   A_MEN & A_WEN & !A_REN       110.9189
RM_IHPSG13_2P_256x32_c2_bm_bist   A_CLK   A_MEN & A_WEN & !A_REN        33.4496
RM_IHPSG13_2P_256x32_c2_bm_bist   B_CLK   B_MEN & !B_WEN & B_REN        26.0060
================================  ======  ========================  ===========

The cell leakage is 792.062 nW for the single-port macro and 159.4504 nW
for the two-port one. The workload window counted these accesses, summed
over the macros of each group. No edge had both WEN and REN asserted.

=====================  ======  =======  ======
Macros                 Port    Reads    Writes
=====================  ======  =======  ======
u_gs_a0 to u_gs_a2     A       493      249
u_gs_b0 to u_gs_b2     A       277      249
u_sym_a0, u_sym_a1     A       123      125
u_sym_b0, u_sym_b1     A       12       126
u_rxfifo_ram           A       0        251
u_rxfifo_ram           B       251      0
u_txfifo_ram           A       0        251
u_txfifo_ram           B       251      0
=====================  ======  =======  ======

A separate count in the simulator, on the enables at each rising clock edge
of u_gs_a0, u_sym_b0 and u_rxfifo_ram over the same window, gave the same
reads and writes (165 and 83, 6 and 64, 251 and 251).

The 140 signal nets without wires in 7_eco.def fall into two classes:

.. code-block:: text

   PASS  signal wires           130722 of 130862 signal nets routed, on Metal1, Metal2, Metal3, Metal4, Metal5 with 9 via types, none above Metal5
         no wire needed: 76 nets without pins, such as _001314_
         no wire needed: 64 unconnected outputs, such as _000042_ on u_txfifo_ram.u_macro A_DOUT[0]
         unconnected outputs by pin: u_rxfifo_ram.u_macro A_DOUT (32), u_txfifo_ram.u_macro A_DOUT (32)

The 64 outputs are the read data of the FIFO macros' write-only port A.
The routed DEF of release 1.0.1 has the same 64 and no net without pins.
Each of the 76 nets without pins joins 2 to 9 pins in that DEF. Every cell
of 46 of them is gone from 7_eco.def, and the others' remaining cells now
sit on other nets, so these are nets that the functional ECO emptied and
left in the database.

Failing cases
-------------

Each bad input was given once. The Liberty files were written for the test
in build/bad_inputs and name the single-port macro, with the kit's two-port
Liberty beside them.

===============================================  ====================================================================
Bad input                                        Result
===============================================  ====================================================================
Liberty with no table on A_CLK                   FAIL, clock pin A_CLK has no internal power table, exit 1
Liberty with ``fall_power "scalar" {``           FAIL, line 13, statement fall_power is neither an attribute nor a
                                                 group, exit 1
Liberty with an indexed rise_power on A_CLK      FAIL, rise_power of pin A_CLK is indexed, exit 1
Liberty with only the read table on A_CLK        FAIL after both runs (38.6 s), A_CLK rise at 1000001.3 ns matches 0
                                                 power tables, exit 1
7_eco.def with the wiring of _000001_ removed    signal wires FAIL, route-wire-check exit 2 (11.8 s)
===============================================  ====================================================================

None of the failing macro runs wrote a report. The failing wire item:

.. code-block:: text

   FAIL  signal wires           unrouted nets of two or more pins: 1, such as _000001_ (3 pins)
   1 failed, 18 passed

Not run
-------

The estimate covers the typical corner and the 5,000-cycle workload window
only, and it holds no switching power of the nets at the macro pins.
Neither ``checks`` nor the hand-off runs ``macro-power``. The report in
views was written by the target above, not by ``make views``, so
views/MANIFEST.rst does not list it and sign-off does not compare it.
