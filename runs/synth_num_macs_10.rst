.. ===========================================================================
.. synth_num_macs_10.rst
.. First full-size synthesis and the choice of NUM_MACS
.. ===========================================================================

=====================================
First synthesis and the array width
=====================================

The first synthesis of the whole block ran with NUM_MACS = 10, the plan's
default, at the slow corner with the func constraints. It gave 192,006
cells, 75% above the specification's estimate of 110,000.

==================  ========  ========  ============
Unit                Cells     Flops     Area (um2)
==================  ========  ========  ============
u_solver            152,103   22,403    2,285,419
each u_cmac[i]      11,724    1,787     178,900
u_eq                9,669     1,016     130,998
u_window_a, _b      4,853     843       78,185
u_tracker_a, _b     4,845     552       67,612
u_lnk_rx, u_lnk_tx  2,239     393       37,234
other units         7,051     1,432     119,704
Total               192,006   28,034    2,878,488
==================  ========  ========  ============

Each CMAC unit holds the operands of its own carrier (pass matrix, offsets
and two tap sets, 1,787 flops), so the units dominate the count. With
11,724 cells a unit and 74,770 for the rest, three units come nearest
110,000 cells, and the specification's sizing rule sets NUM_MACS = 3
(pass maximum 1). A rerun after the solver moved to per-branch systems gave
11,271 cells a unit and 112,544 cells in all.

The table comes from scripts/cell_count.py on the synthesized netlist.
