.. ===========================================================================
.. layout_1.rst
.. First layouts of release 1.2
.. ===========================================================================

==============================
Layouts of release 1.2, run 1
==============================

Release 1.2 lays out the 1.1.1 design afresh, first from the folded RTL
(commit 95773dc) and then from the RTL with one tap set and bank clock
gates (commit 69de143). Each layout below was built in the work tree by
``make synth flow-layout`` with the flow's pinned thread counts and timed
by sign-off's slack, clocks and electrical checks and by the project's
power report. The flow's changes came one at a time, and each was judged
on the layout before the next.

1 Shift round and latch
=======================

The first layout (run0, commit 95773dc with the flow of release 1.1.1
less its shift-only hold round) already met the func targets: sign-off
read +0.943 ns at the register ends and +0.882 ns at lnk_tx_d[0] at the
slow corner, against +0.682 and +0.564 ns in release 1.1.1. The 0.227 ns
of G3 was therefore the shift round's, as run shift_round_1 found. Shift
setup still read 0 ns at the lockup latch, and shift hold +0.024 ns.

The next layout (run1) had no lockup latch, held the functional inputs
static in shift, kept the 0.1 ns hold margin for the SRAM inputs alone,
repaired hold in both modes in one round on the extracted wires and
followed the tree plan of the specification, section 10.1. Shift setup
became +6.69 ns at the slow corner, with the falling-edge flops heading
chain 8. The scan shift check traces the clock of each flop to find that
chain's lag. With the tracing disabled on a copy of the script, chain 8
failed with 126 of 256 bits wrong, so the check sees the case.

2 Setup target and hold padding
===============================

The plan's smaller buffers lengthen the tree, and run1 lost 0.2 ns of
register setup to the longer unshared clock paths (+0.687 ns at
u_tracker_a.st5_data[23]). The timing round now aims its setup repair at
0.85 ns, the register target of 0.79 ns and 0.06 ns for rerouted nets,
which took the slow corner to +0.829 ns with 51 cells changed (run2).

In run2 the round's hold repair found three ends under its 0.01 ns margin
and added 303 cells. The router pads ends that meet the margin too, so
every hold repair of the flow's hooks now pads only the ends that miss
(tools, section 1), and the round repairs to the sign-off margin (run3:
18 cells added, 33 resized). The same padding had put 924 cells into the
stock repair after global routing on the gated RTL (run4), among them
delay cells on the transmit lanes, which set the block's func WNS at
+0.576 ns (lnk_tx_d[5]). The hook's own repair replaces the stock one,
and the hold cells that the setup repair after placement adds against
ideal clocks are taken out before the repair on the built tree (run5).

3 Results
=========

The table gives sign-off's figures (slack, clocks, electrical), the
project's clock check and its power report at the typical corner for the
three layouts that mark the steps.

=================================  ===============  ===============  ===============
Figure                             run0             run3             run5
=================================  ===============  ===============  ===============
RTL                                folded 1.1.1     folded 1.1.1     gated
Func setup, slow, every end        +0.882 ns        +0.828 ns        +0.828 ns
Func setup, slow, register ends    +0.943 ns        +0.841 ns        +0.854 ns
Setup, shift, slow                 0 (latch)        +6.693 ns        +7.364 ns
Hold, worst mode and corner        +0.024 ns        +0.044 ns        +0.017 ns
clk_core skew / insertion, slow    n/a              n/a              0.224 / 2.829 ns
Clock tree power, full load        n/a              29.939 mW        21.061 mW
Standard-cell power, full load     n/a              80.021 mW        54.614 mW
Idle share                         n/a              8.1%             11.9%
=================================  ===============  ===============  ===============

Run5 placed its pins anew. The layout of release 1.2 is run5's flow with
the signal pins fixed where release 1.1.1 has them, and run make_signoff_5
records it. The register ends
are sign-off's setup item and every end adds its output item. The
figures marked n/a were not measured on that layout. Sign-off's routing and
antenna checks also passed on run5, and the floorplan, DRC, LVS and IR
drop checks were left to the release's run.
