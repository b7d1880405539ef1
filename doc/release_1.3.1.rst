.. ===========================================================================
.. release_1.3.1.rst
.. Release notes of version 1.3.1
.. ===========================================================================

==========================
ETAWAH-ICIC release 1.3.1
==========================

1 Release
=========

Release 1.3.1 lets the firmware clear each of the five error counters
without rst_n. A write to CRC_ERRORS, MISSED, LINK_DROPS, HDR_ERRORS or
READ_DROPS clears that counter in the cycle after the write, and an event
in the cycle of the clear is lost (block specification, section 13, and
the integration notes, section 4.4). The change is made in metal and vias
on release 1.3's routed layout with 159 of its spare cells. Every cell,
its place and orientation, the fill, the pins, the outline and every
clock net are those of release 1.3.

``make signoff`` in a clone without tags of its release commit ends
SIGNOFF PASS with the lock judged, and so does its release run (run
make_signoff_7). Release 1.3 stays buildable from its own commit.

2 Change
========

The RTL change, the model, the bench's headers run and its input depth
are the patch eco/release_1.3.1.patch, which make applies to a copy of
release 1.3's sources. Each counter flop's D input is ANDed with the
inverse of its clear, which is the write strobe and the counter's address
decode of the 1.3 netlist. The table gives the spare cells of the map
eco/counter_clear_map.txt, which scripts/clear_map.py generates from
release 1.3's routed DEF.

=====================================  =====  ======================================
Function                               Cells  Kinds
=====================================  =====  ======================================
Write strobe buffer                    1      buf_1
Address decode copy (CRC_ERRORS)       1      nor2
Decode of each counter                 5      nand2
Clear buffers, two a counter           10     buf_4
Clear gates with one cell              18     mux2 with one input tied low
Clear gates with two cells             124    nand-type gate and inverter
=====================================  =====  ======================================

The change connects 159 spares in 20 groups, reroutes 327 nets (80 D
nets, 7 decode inputs, 17 new decode and clear nets, 80 cleared D nets,
62 nets inside the gate pairs and 81 tie nets) and adds, removes, moves
or resizes no cell. Its shapes lie on Metal1 to Metal5 and Via1 to Via4,
so the mask count is 9. TopVia1, TopMetal1, TopVia2, TopMetal2 and every
base layer are unchanged.

The new wires keep the track next to every clock wire free on Metal2 to
Metal5, except beside the change's cells on Metal2, so that their
coupling does not add to the clock tree's switching power, and four of
them hop to Metal5 near the gate they end at, within the antenna ratio
(run eco_clear_2).

3 Targets
=========

The table gives the targets of the release against release 1.3. The
figures of 1.3.1 come from the recording run of make_signoff_7, its
sign-off report and the project's reports, and those of 1.3 from the
recording run of make_signoff_6.

=============================================  ====================  ======================  ======================
Figure                                         1.3 (make_signoff_6)  Target                  1.3.1 (make_signoff_7)
=============================================  ====================  ======================  ======================
Base layers, pins, outline against 1.3         (start)               unchanged               frozen item passes
Cells added, removed, moved, resized           (start)               0, 0, 0, 0              0, 0, 0, 0
Nets rerouted                                  (start)               the map's 327 only      327, no other changed
clk_core insertion / skew, slow                2.683 / 0.232 ns      2.70 ns at most         2.683 / 0.232 ns
Layers changed                                 (start)               metal and vias only     Metal1 to 5, Via1 to 4
Layout netlist against the changed RTL         equal to 1.3's RTL    equiv and rtl pass      equiv and rtl pass
Bench runs, RTL and gate level                 12 of 12, 24 of 24    every run passes        12 of 12, 24 of 24
Coverage of lines and branches                 98.2% / 97.4%         90% each                98.2% / 97.4%
Mutants caught, control                        26 of 30, 20 of 20    at the bars             26 of 30, 20 of 20
Func setup, slow, every end                    +0.796 ns             +0.70 ns or more        +0.796 ns
Func setup, slow, register and macro ends      +0.905 ns             +0.79 ns or more        +0.815 ns
Shift setup, slow                              +6.779 ns             above 0, no latch       +6.783 ns
Hold, both modes, every corner                 +0.003 ns             0 ns or more            +0.003 ns
Sign-off power_mw on the workload              72.253 mW             72.3 mW at most         72.282 mW
Idle to full-load ratio                        12.2%                 15% at most             12.3%
DRC, LVS, antennas, IR drop                    clean, 0.127%         clean, within limits    clean, 0.127%
=============================================  ====================  ======================  ======================

Every target is met. The counter ends set the register-end figure, 25 ps
above its target, through the clear path from the write strobe (run
eco_clear_2, section 2). The power target is met by 0.018 mW, once the
new wires keep off the tracks next to clock wires; run eco_clear_1's
layout, without that halo, missed it by 0.005 mW.

4 Views and tables
==================

The hand-off views were built again from the changed layout in
views/1.3.1 (``make eco-views``). Against release 1.3's views:

* The abstract has the same pins and outline, with the supply pins
  listed first.
* The SDC views' clock latencies are 0.1 to 0.5 ps later.
* The worst transmit lane margin is 0.719 ns at the slow corner (1.3:
  0.718 ns) and 0.889 ns at the fast corner, and the receive lanes keep
  their margins.
* The clock tree draws 20.341 mW and the standard cells 54.230 mW at full
  load (1.3: 20.327 and 54.201 mW); the idle share is 12.3% and the SRAM
  macro estimate stays 4.479 mW.
* The Liberty views change in their timing by the same small amounts.

The integration tables of this release are doc/integration_tables_1.3.1.rst
(``make eco-integration-tables``), with every pin compared against release
1.3's abstract: no pin moved. The spare cell table with the used spares
marked is doc/spare_cells_1.3.1.rst, and doc/layout_1.3.1.png draws the
change's spares and nets. Spare reach for the spares that the change
leaves is in run eco_clear_2, section 4: near the register map the
nearest free nor2 and inverter now lie up to 406 um away.

5 Open items
============

* No bench run places a link event in the cycle of a clear; the layout
  netlist's equivalence with the patched RTL covers that cycle.
* The register-end margin of the counters is 25 ps.
* Release 1.3's open items and limits stand (README, section 2.1), its
  thin hold and insertion margins included, which belong to its routed
  database and stay in this one.
