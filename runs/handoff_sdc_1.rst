.. ===========================================================================
.. handoff_sdc_1.rst
.. Self-contained hand-off SDC and its hierarchy check
.. ===========================================================================

==================================
Hand-off SDC, first hierarchy run
==================================

The hand-off SDC views were copies of the project's constraints. They
sourced the sign-off install's port budget helper by an absolute path,
counted the carrier and scan budgets from a register that the helper
chose, and found the lane clock mux with a pattern anchored at the block's
top (``^u_lnk_tx``). Under a chip hierarchy that pattern matches nothing,
so lnk_tx_clk_lane and lnk_tx_clk are never created.

The views are now written by ``make handoff``. For each mode and corner a
session of its own reads the layout, that corner's extraction and the
project's constraints, writes the constraints as the timer resolved them
(``write_sdc``) and reports the clock arrival, early and late, at the
reference register that the budgets name (flow/handoff.tcl, step sdc).
scripts/handoff_sdc.py then replaces each reference pin by the stated
latency of the selected corner, requires the three corners to agree in
everything else, and writes object lookups that follow an instance path
(``icic_path``). Within a hierarchy, exceptions from the block's inputs
become ``-through`` the block's pins, the drivers, loads and derates are
left to the chip, and ``icic_clocks`` lets the chip create clk_core and
lnk_rx_clk itself.

The latencies of the delivered layout (7_eco, built in the work tree from
the files of this release, ``make handoff-build``):

======  ==================  ==================  ==================  ==================
Corner  func, early (ns)    func, late (ns)     shift, early (ns)   shift, late (ns)
======  ==================  ==================  ==================  ==================
slow    2.0066              2.2178              2.0064              2.2176
typ     1.2821              1.4170              1.2820              1.4169
fast    0.8717              0.9635              0.8716              0.9634
======  ==================  ==================  ==================  ==================

Check
=====

``make handoff-sdc-check`` times the hand-off netlist with each corner's
SPEF, slow and fast, in five sessions a mode and corner: the project's
constraints at the block's top, the view at the top, the view at the top
without input drivers, the view with the block as u_core/u_blk of
tests/handoff/chip.v, and the same with clk_core and lnk_rx_clk created
by the chip at its own ports. Each session lists the clocks with their
periods and sources, and the worst setup and hold slack of every port's
paths with their groups. The view at the top must give the project's
clocks, and each port's slack within 1 ps, or, for the clk_core budgets,
no better and no more than the reference register's early-to-late spread
worse, which bounds the common-path credit that the timer gives a
register reference and not a number. Under the hierarchy every clock, its
period and source, every timed port and its groups must be as at the top.

.. code-block:: text

   handoff sdc check func_slow: PASS, 4 clocks, 129 of 134 ports timed; view at the top against the
     project's setup -0.1574 hold -0.1575 ns (credit up to 0.2112); under the hierarchy, slack apart
     from the top's without drivers up to setup +0.2090 hold -0.1312 ns ... ; 0 misses
   handoff sdc check func_fast: PASS, ... setup -0.0916 hold -0.0916 ns (credit up to 0.0918) ...
   handoff sdc check shift_slow: PASS, 1 clocks, 128 of 134 ports timed; ... setup -0.1340 ...
   handoff sdc check shift_fast: PASS, ... setup -0.0522 hold -0.0522 ns (credit up to 0.0918) ...

The link ports, the reset exceptions and the lane clocks gave the
project's slacks within 1 ps. The five untimed ports in func mode are the
two clock inputs, lnk_tx_clk, test_mode and scan_en.

Failing case
============

The same check on the views of release 1.0 (``make handoff-sdc-check
SDC_CHECK_VIEWS=views`` before they were replaced) failed in every mode
and corner. Under the hierarchy the lane clock was lost:

.. code-block:: text

   [WARNING STA-9730] ... create_generated_clock names nothing, so it does nothing.
   [ERROR STA-7606] create_generated_clock: it names no pin.
   handoff sdc check: FAIL: icic_func.sdc has no section of master clocks
   handoff sdc check: FAIL: icic_shift.sdc has no block-top environment section

Limits
======

Within a hierarchy the timer applies a clock or budget set on a block pin
at the leaf pins inside, so the block's wire from the pin to its first cell
is left out. The slack there differs from the top's by up to +0.209 ns in
setup and -0.184 ns in hold at the slow corner. The check reports these
differences and does not judge them. A chip that times the block from its
own registers through the block's pins with the block's netlist sees the
wires in full. The typical corner was not checked. The view at the top is
pessimistic by up to 0.157 ns (slow) against the project's constraints at
the carrier and scan ports.
