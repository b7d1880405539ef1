.. ===========================================================================
.. layout_2.rst
.. Layouts of release 1.3 on the derived die
.. ===========================================================================

===================================
Layouts of release 1.3, run 2
===================================

Release 1.3 lays out release 1.2's RTL on a die derived for the
specification's utilization of 62 +- 1% (block specification, section
11.2), with spare cells for changes in metal and planned clock trees.
Each layout below was built in the work tree by ``make layout`` with four
threads from the synthesized netlist of release 1.2 (109,711 cells), and
judged by the floorplan check, sign-off's items named and the project's
clock, link and power reports.

1 Floorplan check on release 1.2
================================

The floorplan check holds the utilization to 62 +- 1% on every die, with
no exception for a kept die. Run on the placement of release 1.2's
layout (routed DEF SHA-256 c0251a46ce06...) with release 1.2's
configuration, it failed on that item alone:

.. code-block:: text

   PASS  die area               3224.00 x 2015.00 um, 6,496,360 um2 (at most 6,500,000)
   FAIL  utilization            59.5% (1919782 of 3224780 um2 free; target 62 +- 1, scan in, before tree and repair)
   PASS  density after repair   60.2% (1939953 of 3224780 um2 free)
   1 failed, 17 passed, 1 not run: signal wires

2 Layouts
=========

Run a took the die of 3,200 x 2,000 um and the single channel of 65 um
with release 1.2's flow and pins placed anew. Its free core was 3,128,896
um2 as derived, and the placed netlist filled 61.4% of it. Sign-off's
slack, electrical and clock items passed (setup +0.754 ns, hold +0.005
ns).

A trial on release 1.2's die then built the spare cells into the flow
(block specification, section 12). On that trial layout the layout
netlist was proved equal to the synthesized one register by register,
with the spare flops tied on their chain nets (Tools, section 6),
sign-off's structure, crossings and equiv items passed, and the scan
shift simulation passed with the 153 spare flops on the chains (15,910
flops). The rules of section 12 were written after that trial.

Run b added the spares, the receive clock tree of its own and the tree
builder's size-8 root cell. The spares took the utilization to 62.4%, and
the receive lanes' worst margin rose to 0.797 ns at the slow corner. The
clk_core insertion read 2.916 ns at the slow corner, over the target of
2.70 ns. Run clock_tree_2 traced that to the tree builder's trunk cells,
and run c allows size-16 trunk repeaters.

In run c the timing round's hold repair left one shift-mode end 0.011 ns
short at the fast corner, the scan input of u_lnk_rx.fall_frame_q, whose
clock comes from the receive mux in test mode. The round now gives each
end that the repair leaves its own delay cells while setup allows, as the
tree stage already did, and one delay cell took that end to +0.283 ns.

3 Results
=========

The table gives sign-off's slack (worst over corners for hold), the
project's clock check at the slow corner, the receive lanes' worst margin
and the project's power report at the typical corner. A dash marks a
figure that was not measured on that layout.

===================================  ==============  ==============  ==============
Figure                               run a           run b           run c
===================================  ==============  ==============  ==============
Spares, receive tree, root cell      none            yes             yes
Size-16 trunk repeaters              no              no              yes
Utilization before tree and repair   61.4%           62.4%           62.4%
Density after tree and repair        62.0%           63.0%           63.0%
Func setup, worst corner             +0.754 ns       \-              +0.750 ns
Hold, worst mode and corner          +0.005 ns       \-              +0.003 ns
clk_core insertion / skew, slow      \-              2.916 / 0.226   2.683 / 0.232
Worst receive lane margin, slow      \-              0.797 ns        0.797 ns
Clock tree power, full load          \-              \-              20.327 mW
Standard-cell power, full load       \-              \-              54.201 mW
Idle share                           \-              \-              12.2%
===================================  ==============  ==============  ==============

Run c meets the insertion target of 2.70 ns by 0.017 ns, but its clock
tree takes 20.327 mW against the target of 19.5 mW, and its standard
cells 54.201 mW against 54.0 mW. The spare cells take 0.360 mW of the
standard cells, 0.348 mW of it in the spare flops' clock pins. Three more
layouts, each from run c's flow with one change, tried to bring the power
down, and the table gives them.

=====  ==========================================  =========  ==========  =============
Run    Change from run c                           Insertion  Clock tree  Standard cells
=====  ==========================================  =========  ==========  =============
c      none                                        2.683 ns   20.327 mW   54.201 mW
p1     no size-16 trunk repeaters, and as p2       2.775 ns   20.191 mW   53.965 mW
p2     spare flops on the nearest bank gate        2.719 ns   21.076 mW   54.858 mW
p3     a spare flop in every other grid group      2.492 ns   20.679 mW   54.358 mW
=====  ==========================================  =========  ==========  =============

A spare flop behind a bank gate draws a third less clock-pin power
(0.227 against 0.348 mW in p2), but the tree around it cost more than
that. Halving the grid groups' flops (80 spare flops) did not lower the
tree's power. The tree builder's result moves by up to 0.4 mW of clock
power and 0.2 ns of insertion between such layouts, more than any of the
changes gained. Run c, which keeps the specification's spare plan and
meets the insertion target, is the layout of the release, and both power
targets are listed as missed, with these figures, on the project's
pending list and in the README.

4 Checks on run c
=================

The spare check, the scan shift simulation of the routed netlist, the
floorplan check with the routed DEF and the layout equivalence passed on
run c, and sign-off's slack, electrical, clock, routing, antenna,
structure, equiv and crossings items passed. The equivalence checker
proved the layout netlist equal to the synthesized one register by
register, with scan_en held at 0 and the spare flops tied on their chain
nets (its verdict lines stand in Tools, section 6). The project's checks
printed:

.. code-block:: text

   spare check: PASS, 2547 spare cells (153 flops) keep their master, place and tie-offs
   scan shift: PASS, 16 chains, 15910 flops

5 Not covered
=============

The spares' reach was measured on the first placement, where they are
made, and not on the routed layout. The SRAM capture and port registers
in the pin channels have no spare group within 150 um (up to 928 um). No
metal-only change was tried, and the project's timing round, which
removes and places fill again, cannot make one. Runs p1 to p3 were
measured by the clock check and the power report alone.
