.. ===========================================================================
.. clock_tree_1.rst
.. Clock tree plan trials and the built tree
.. ===========================================================================

=================================
Clock tree plan and built tree
=================================

Release 1.1.1 built its tree to a skew of 0.3 ns with the tree builder's
own choice of cells and no clustering settings, and the tree took 35.3 of
the 85.6 mW of standard-cell power at full load. The plan of the
specification, section 10.1, came from the trials below, and the tree of
the release's layout is recorded after them.

1 Trials
========

Each trial built the tree on the same placement (run0 of run layout_1,
the folded RTL without bank gates) with ``scripts/cts_trial.tcl`` and
priced it at the slow corner with the timer's default activity. The
prices compare the trees and are no power figure of the block. The table
gives the tree's cells, deepest level, clock wire and latency at the
registers as the tree builder estimated them.

=====  =================  ===========  ========  =====  ======  ======  =======  =============  ========
Trial  Buffers allowed    Leaf driver  Diameter  Skew   Cells   Levels  Wire mm  Latency ns     Price mW
=====  =================  ===========  ========  =====  ======  ======  =======  =============  ========
A      any (1.1.1)        any          none      0.30   3,266   18      346      0.98 to 2.13   28.9
B      buf_2 to buf_8     any          60 um     0.45   3,273   18      340      1.35 to 2.51   26.8
C      buf_2, buf_4       any          60 um     0.45   3,539   26      341      2.08 to 3.28   22.9
D      buf_2, buf_4       any          100 um    0.50   3,140   26      332      2.14 to 3.28   22.5
E      buf_2 to buf_8     buf_2        60 um     0.45   3,457   19      343      1.32 to 2.53   22.2
F      buf_4, buf_8       buf_4        60 um     0.45   3,395   15      349      1.32 to 2.53   26.4
=====  =================  ===========  ========  =====  ======  ======  =======  =============  ========

Every trial but A has a size-16 root buffer and clusters of eight sinks.
Weak trunk buffers (C and D) saved power but took the latest register to
3.28 ns, over the insertion limit of 3.0 ns. Trial E keeps size-8 trunk
buffers and drives every leaf cluster with the smallest buffer. It costs
23% less than A at the same latency, and the flow follows it.

2 Built tree
============

The layout of the gated RTL (run5 of run layout_1) adds the sixteen bank
gates, each placed at the middle of its registers, and the lane trunk of
the specification, section 10.1. ``make clock-tree`` walks each tree of
the routed layout as in func mode, and gives the table below.

=============  ======  ======  ======  ========  =====================================================
Tree           Cells   Sinks   Levels  Wire mm   Cells by kind
=============  ======  ======  ======  ========  =====================================================
clk_core       5,255   15,661  18      438.0     4,227 buf_2, 139 buf_4, 836 buf_8, 29 buf_16, 24 gates
lnk_rx_clk     38      80      8       2.7       20 buf_2, 2 buf_4, 4 buf_8, 2 buf_16, 9 inv_1, 1 mux
Lane clock     17      30      6       1.3       8 buf_2, 4 buf_4, 3 buf_8, 1 inv_1, 1 mux
=============  ======  ======  ======  ========  =====================================================

The gated banks need more leaf buffers than the ungated tree of trial E,
since each gate's registers form clusters of their own. Most of them sit
behind a gate that is open 0 to 17% of the time (run clock_gating_1).

The project's clock check (``make check-clocks``) gives the arrivals at
the slow corner below.

===============  =========  ===================  =======  =======
Clock            Registers  Arrival ns           Mean ns  Skew ns
===============  =========  ===================  =======  =======
clk_core         15,649      2.605 to 2.829       2.750    0.224
lnk_rx_clk       79          1.069 to 1.224       1.145    0.155
Lane clock       29          3.881 to 4.084       3.951    0.202
===============  =========  ===================  =======  =======

The clk_core skew is 0.224 ns against the limit of 0.6 ns and the target
of 0.45 ns, and its insertion 2.829 ns against 3.0 ns, which is 0.5 ns
more than release 1.1.1's 2.326 ns. The SRAM clocks lead the mean register
arrival by 1.117 to 1.249 ns, within the window of 0.8 to 1.5 ns. At the
fast corner the skew is 0.123 ns and the insertion 1.203 ns.

3 Power
=======

The project's power report at the typical corner (full-load workload
window of 5,000 cycles, idle window of 4,796 cycles) gives the tree's
share below.

===================  ==============  ==============  ==============
Layout               Clock tree      Registers       Standard cells
===================  ==============  ==============  ==============
Release 1.1.1        35.263 mW       41.043 mW       85.647 mW
run3, trial E tree   29.939 mW       40.616 mW       80.021 mW
run5, gated RTL      21.061 mW       24.306 mW       54.614 mW
===================  ==============  ==============  ==============

The plan alone saves 15% of the tree's power, and with the bank gates and
the single tap set the tree takes 40% less than in release 1.1.1. At idle
the tree takes 2.638 mW.

4 Not covered
=============

The trials priced trees at the slow corner with default activity on
estimated wires. Only the chosen plan was built to the end and measured
with the bench's activity. The insertion of 2.829 ns leaves 0.171 ns to
its limit.

5 Tree of the delivered layout
==============================

The delivered layout (run make_signoff_5) keeps the signal pins of release
1.1.1, so its placement and tree differ from run5's. The same plan and
``make clock-tree`` give the table below.

=============  ======  ======  ======  ========  =====================================================
Tree           Cells   Sinks   Levels  Wire mm   Cells by kind
=============  ======  ======  ======  ========  =====================================================
clk_core       4,793   15,661  17      436.5     3,852 buf_2, 102 buf_4, 789 buf_8, 26 buf_16, 24 gates
lnk_rx_clk     48      80      7       3.1       29 buf_2, 3 buf_4, 5 buf_8, 1 buf_16, 9 inv_1, 1 mux
Lane clock     16      30      6       1.4       8 buf_2, 3 buf_4, 3 buf_8, 1 inv_1, 1 mux
=============  ======  ======  ======  ========  =====================================================

At the slow corner the clk_core skew is 0.294 ns and its insertion 2.822
ns, the SRAM clocks lead by 1.156 to 1.308 ns, and the lnk_rx_clk and lane
clock skews are 0.133 and 0.205 ns. At the fast corner the clk_core skew
is 0.158 ns and its insertion 1.199 ns. The tree takes 18.968 mW at full
load and 2.670 mW at idle, of 52.491 mW of standard cells, which is 46%
less than in release 1.1.1.
