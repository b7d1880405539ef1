.. ===========================================================================
.. clock_tree_2.rst
.. Clock trees of release 1.3
.. ===========================================================================

=================================
Clock trees of release 1.3
=================================

The clk_core tree of release 1.2 (run clock_tree_1, section 5) held 26
size-16 buffers where the plan had one, and its insertion of 2.822 ns at
the slow corner left 0.178 ns to the limit. The lnk_rx_clk tree took
clk_core's clustering settings, 48 cells and seven levels for 80 sinks,
and the worst receive lane margin fell to 0.194 ns. This run traces both
causes, rebuilds both trees and records the trees of the delivered
layout.

1 Source of the size-16 buffers
===============================

The tree builder uses its root cell (CTS_ROOT_BUF) at the root of every
gated net as well as at the clk_core pin, and sizes the upper levels of
those subtrees with it. The table gives the 26 size-16 buffers of release
1.2 by place.

==========================================  =======
Place                                       Buffers
==========================================  =======
clk_core pin                                1
Output of a coarse gate                     8
Output of a bank gate                       13
Second or third level below a gate          4
==========================================  =======

Neither the clock net repair nor timing repair adds them. A tree built on
release 1.2's placement with a size-8 root cell (trial T1 below) had no
size-16 buffer, 137 fewer cells and three levels less, and its latest
register came 0.046 ns earlier. The flow now builds with a size-8 root
cell and makes the buffer on the clk_core port net a size-16 buffer once
the tree is built. Every register path shares that buffer, so the swap
moves no skew. The swap stops the flow unless it finds exactly one buffer
on that net, and on the placed layout, which has no tree, it stopped:

.. code-block:: text

   [ERROR FLW-0852] Found 0 buffers on the clk_core port net, not 1.

2 Cost of the clock gates
=========================

Every gate is an sg13g2_slgcp_1, the kit's only clock gate with a test
enable, so no larger gate can be chosen. A gate level adds the gate, 0.17
to 0.29 ns at the slow corner, and the buffer at the root of its gated
net, 0.15 to 0.25 ns, where an ungated branch has one trunk buffer of 0.13
to 0.28 ns. A level thus costs about 0.25 ns more than the buffer that it
displaces. A bank register passes both levels, and the latest branches
without padding all lie below bank gates (fetch_b, the operand banks and
tracker A's hold bank). The rest of the tree is padded to them.

3 Trials
========

Trials T0 to T15 built the tree on release 1.2's placement with the
flow's hooks and the change named, timed at the slow corner on estimated
wires before repair. The table gives the main ones.

=====  ====================================================  ======  ===========================  ======  ======
Trial  Change from release 1.2                               Cells   buf_2 / 4 / 8 / 16           Levels  Latest
=====  ====================================================  ======  ===========================  ======  ======
T0     none                                                  4,793   3,852 / 102 / 789 / 26       17      2.721
T1     root cell buf_8                                       4,656   3,748 / 82 / 802 / 0         14      2.675
T3     buf_16 among the trunk cells                          4,575   3,609 / 82 / 679 / 181       17      2.655
T4     T1, bank gates beside the coarse gates                4,612   3,666 / 77 / 845 / 0         16      2.874
T5     T1, bank gates at the box corner nearest the root     4,665   3,725 / 102 / 814 / 0        16      2.685
T13    T1, bank gates at the median of their registers       4,633   3,715 / 95 / 799 / 0         16      2.783
T2     skew limit 3.0 ns                                     4,853   3,858 / 154 / 791 / 26       17      2.944
T8     T1, 500 um between tree cells                         4,714   3,752 / 125 / 813 / 0        17      2.878
T12    T1, SRAM clocks 0.8 ns ahead                          4,639   3,753 / 73 / 789 / 0         14      2.661
=====  ====================================================  ======  ===========================  ======  ======

Cells count the 24 gates, and times are in ns. Every other place of the
bank gates gave a later tree than the mean of their registers, which is
kept. T12 left the registers' mean arrival as in T1, so the SRAM clock
offset does not set the insertion. A latency set on the bank gates' clock
pins was not built by the tree builder, which builds latency on register
and SRAM clock pins alone.

On the new die, with the spare flops and the receive tree of section 5
(run layout_2), the size-8 root cell gave a latest register of 2.873 ns at
the estimates and 2.916 ns routed, over the target of 2.70 ns. The trials
below were built on that placement.

=====  ====================================================  ======  ======
Trial  Change from the first layout on the new die           Mean    Latest
=====  ====================================================  ======  ======
A      none                                                  2.694   2.873
B      receive tree left to the tree builder                 2.633   2.800
D      spare flops off the clock                             2.649   2.812
E5     both B and D                                          2.773   2.941
E2     non-default rule on every trunk level                 2.694   2.873
E3     buf_16 among the trunk cells                          2.481   2.654
=====  ====================================================  ======  ======

B and D each moved the latest register by 0.07 ns, and both together made
it 0.07 ns later, so the receive tree and the spare flops do not set the
insertion. The tree builder's latest arrival moves by up to 0.1 ns between
placements of equal merit. Size-16 trunk repeaters moved it by 0.22 ns,
more than that scatter, and in T3 on release 1.2's placement as well. The
long trunks of the gated subtrees cross up to 2 mm of the core, and a
size-16 repeater drives such a trunk with less delay than a size-8 one.
The plan therefore allows size-16 trunk repeaters (E3), while the root
cell stays a buf_8, so that no gated net starts with a size-16 buffer.

4 Register setup against skew
=============================

A register path loses setup by the lateness of its launch clock against
its capture clock, with the launch path 5% slow and the capture path 5%
fast, less the credit for the shared path. The table gives that loss over
the 200 worst clk_core register paths at the slow corner.

========================  ==========  ==========  ============
Layout                    Wires       Mean loss   Largest loss
========================  ==========  ==========  ============
Release 1.2               estimated   0.102 ns    0.182 ns
T1, routed                estimated   0.099 ns    0.174 ns
T1, routed                extracted   0.119 ns    0.211 ns
========================  ==========  ==========  ============

The loss is about 0.2 ns at most, as run layout_1 found, and the
specification's derivation of the skew target now counts it.

5 Receive clock tree
====================

A receive lane's margin is the window of 1.2 ns less the time by which
the latest clock at a capture flop follows the earliest data there. The
lanes' data paths stayed at 0.10 to 0.12 ns, so the whole growth of the
insertion came off the margin. A capture flop's clock passed a root
buffer at the pin, the receive mux and four buffers, and on the falling
edge an inverter copy as well.

The receive clock now has its own tree (block specification, section
10.2), built in the tree stage's first hook and held with dont_touch. Two
buf_4 leaves clock the rising-edge capture flops and two inv_4 leaves,
which replace the shared clock inverter, the falling-edge ones, all in the
link fence. A buf_8 trunk beside the mux feeds a leaf at the reset
synchronizer and a buf_8 hub at the write side, which drives seven leaves
and the RX FIFO's write clock. The mux's clk_core input is open while the
tree builder runs and then joins the nearest clk_core leaf with room.

6 Trees of the delivered layout
===============================

The delivered layout (run c of run layout_2, recorded by run
make_signoff_6) gives the trees below, walked by ``make clock-tree`` as in
func mode.

=============  ======  ======  ======  ========  ==========================================================
Tree           Cells   Sinks   Levels  Wire mm   Cells by kind
=============  ======  ======  ======  ========  ==========================================================
clk_core       4,637   15,814  16      436.6     3,769 buf_2, 73 buf_4, 630 buf_8, 141 buf_16, 24 gates
lnk_rx_clk     15      80      4       2.1       10 buf_4, 2 buf_8, 2 inv_4, 1 mux2_2
Lane clock     20      30      7       1.4       13 buf_2, 3 buf_4, 2 buf_8, 1 inv_1, 1 mux
=============  ======  ======  ======  ========  ==========================================================

One of the 141 size-16 buffers is the root buffer at the clk_core pin, and
the rest are trunk repeaters. The sinks include the 153 spare flops. The
project's clock check and link skew report give the figures below.

==========================================  ===================  ===================
Figure                                      Release 1.2          Release 1.3
==========================================  ===================  ===================
clk_core insertion, slow / fast             2.822 / 1.199 ns     2.683 / 1.165 ns
clk_core register skew, slow / fast         0.294 / 0.158 ns     0.232 / 0.151 ns
SRAM clock offset, slow                     1.156 to 1.308 ns    1.130 to 1.294 ns
lnk_rx_clk insertion, slow                  1.150 ns             0.916 ns
Worst receive lane margin, slow / fast      0.194 / 0.792 ns     0.797 / 1.031 ns
Clock tree power, full load / idle          18.968 / 2.670 mW    20.327 / 2.768 mW
Spare flops' clock pins, full load          none                 0.348 mW
==========================================  ===================  ===================

The insertion meets the target of 2.70 ns by 0.017 ns, and the tree
builder's scatter between placements of equal merit is larger than that.
The clock tree power misses its target of 19.5 mW (run layout_2, section
3). The receive tree's own skew of 0.473 ns is that of the write side
against the capture flops, whose paths have the rest of the 37.037 ns
period.

7 Not covered
=============

The trials of section 3 compared trees at the estimates before repair,
and only the chosen ones were routed. The cost of the clock gates was
read on estimated wires. The receive tree's test-mode input is found by
the tree builder's net names, and a change of those names stops the flow.
