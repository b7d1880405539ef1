.. ===========================================================================
.. eco_clear_1.rst
.. Counter clear made in metal on release 1.3
.. ===========================================================================

=====================================
Counter clear in metal, release 1.3.1
=====================================

Release 1.3.1 clears each error counter on a write to its address
(block specification, section 13) and makes the clear in metal and vias
on release 1.3's routed layout after its timing round (routed DEF SHA-256
3d29fc0e...). This record gives the function checks of the patched
sources, the spare map, the metal-only stage and the checks of the
changed layout. All ran in the work tree.

1 Patch and function checks
===========================

eco/release_1.3.1.patch changes the register map (a write to a
counter's address clears it), the model, four model tests, the headers
run of the bench and the bench's input depth (16,384 to 131,072 entries,
for a counter driven to saturation). ``make eco-sources`` applies it to a
copy and generates the cases again. The headers run keeps release 1.3's
steps and then, after a block reset, sends:

* counts into CRC_ERRORS, MISSED, HDR_ERRORS and READ_DROPS;
* headers of the unknown types 3, 5 and 7 to each counter's address while
  it holds a count, which leave every count as it was;
* writes to ID, STATUS, SYMBOLS, 0x0A, 0x19, 0xFF, PASS_MAX and NUM_MACS,
  which change nothing;
* a write to each counter alone, after which that counter reads 0 and
  the others keep their counts;
* a clear of HDR_ERRORS between two header errors of one symbol;
* 65,540 stray carriers, after which HDR_ERRORS reads 65,535, then a clear
  to 0 and a count of 1.

The expected replies come from the patched model. The workload run's
cases are unchanged byte for byte. ``make eco-function`` ran sign-off's
function checks on the copy with signoff/icic_1.3.1.toml, and ``make
eco-function-fault`` ran the patched bench on release 1.3's register map:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 15 s
   PASS  coverage     3 of 3 items passed, 17 s
   PASS  mutants      2 of 2 items passed, 224 s
   fail run/test=headers,cases=cases: BENCH FAIL, after: mismatch at cycle 21292:
   car_out word 875: got hdr 1 data 31200001 rel 00, expected hdr 1 data 31200000 rel 00

Coverage is 98.215% of lines and 97.431% of branches, and the mutants
check catches 26 of 30 (control 20 of 20), with the survivors 8, 10, 12
and 32 of release 1.3 and no new one. The patched model passes its 204
tests, and the two new clear tests fail on release 1.3's model.

An event in the cycle of a clear is lost by the rule. The headers run
cannot place a link event in the cycle of a write, so no bench run shows
that cycle; the layout netlist's equivalence with the patched RTL covers
it.

2 Synthesis and spare map
=========================

``make eco-synth`` synthesized the patched RTL, and the equivalence
checker proved the netlist equal to it. scripts/clear_map.py writes the
map eco/counter_clear_map.txt from release 1.3's routed DEF, with the
reach of 670 um of run eco_count_1:

.. code-block:: text

   clear map: 159 spare cells in 20 groups, 327 nets, longest 359 um

=====================================  =====  ======================================
Function                               Cells  Kinds
=====================================  =====  ======================================
Write strobe buffer                    1      buf_1
Address decode copy (CRC_ERRORS)       1      nor2
Decode of each counter                 5      nand2
Clear buffers, two a counter           10     buf_4
Clear gates with one cell              18     mux2 with one input tied low
Clear gates with two cells             124    62 nand2, o21ai, a21oi or a22oi with
                                              inv, nor2 or xor2
=====================================  =====  ======================================

The first map named 155 cells. The router found no access point for the
outputs of four of them with every other net held (DRT-0073), and
eco/clear_map_avoid.txt lists those four for the generator. The first
sign-off run of the second map failed the fanout item on two existing
drivers, the write strobe (11 loads) and the CRC_ERRORS address decode (9
loads), and the generator now buffers the first and copies the second.

3 Metal-only stage
==================

``make metal-eco`` patches the connections of the routed DEF as the map
says and removes the wiring of the map's nets. A scratch DEF holds every
other net, 127,564 of them with the clock nets, as special wiring, so the
router cannot move it. The router then routes the 327 nets of the map,
and their wiring is spliced back into the patched DEF. ``make
metal-eco-gds`` streams the GDS with the flow's merge. The trial buffer
of eco/trial_map.txt proved the stage first.

.. code-block:: text

   [INFO GRT-0014] Routed nets: 327
   metal ECO rules: PASS, no violation
   metal ECO check: PASS, 327 nets changed as the map says, all else identical
   spare check: PASS, 2547 spare cells (153 flops) keep their master and place, 159 used as the map says and the rest their tie-offs
   changed layers: 9 (Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5) over 327 nets

The wiring check compares every line outside NETS and every net outside
the map with the base DEF, so every cell, its place and orientation, the
fill and every clock net are unchanged. The check failed on a copy with
one coordinate of a net outside the map moved, the spare check failed
with the CRC_ERRORS decode's output taken off its net, and the layer
count failed on an unknown via. The change's shapes lie on Metal1 to
Metal5 and Via1 to Via4, so its mask count is 9. Metal1 and Via1 change
where pin access and removed wires lie.

4 Layout equivalence
====================

The layout netlist, with the spare flops that the map does not name tied
on their chain nets (none is used), was proved equal to the patched
synthesis register by register with scan_en held at 0. With the inputs
of the CRC_ERRORS decode tied low again the job ends not equivalent at
the 16 bits of CRC_ERRORS (``make equivalence-layout-spare-fault``).

5 Timing of the change
======================

Sign-off's timing tables give every end at every corner in both modes.
scripts/counter_ends.py reads the 80 counter D ends from them. The clear
gates delay the D inputs, so hold rises at every corner, and setup falls
at the slow corner from +2.502 to +0.799 ns, 9 ps above the register-end
target of +0.79 ns. The reach of run eco_count_1 counted the detour of
the D nets only: the worst end (u_cfg.hdr_errors_q[6]) now lies on the
clear path from the write strobe.

.. code-block:: text

   Release 1.3 (make_signoff_6)                   Release 1.3.1 (this run)
   Mode    Corner           Ends   Setup   Hold      Setup    Hold
   func    slow_1p08V_125C     80  +2.502  +0.688    +0.799  +1.025
   func    typ_1p20V_25C       80  +4.993  +0.408    +4.022  +0.602
   func    fast_1p32V_m40C     80  +6.389  +0.251    +5.843  +0.366
   shift   slow_1p08V_125C     80 +33.243  +0.688   +31.540  +1.025
   shift   typ_1p20V_25C       80 +35.734  +0.408   +34.763  +0.602
   shift   fast_1p32V_m40C     80 +37.130  +0.250   +36.584  +0.366

The worst hold of the block stays +0.003 ns at the fast corner in both
modes, on the same scan path from spare_grid_8_5_flop_0 into
u_solver.u_cmac[0].taps_q[0][0][30]. The change uses no spare flop, and
that path keeps its cells and wiring. The project's clock check on the
changed layout, with the hand-off's extraction, gives the clk_core tree
of release 1.3:

.. code-block:: text

   clock clk_core          15802 registers  arrival  2.451 to  2.683 ns  mean  2.620  skew  0.232
   clk_core insertion                             2.683 ns  limit  0.000 to  3.000  met
   clk_core insertion, fast                       1.167 ns, skew 0.153 ns
   macro offsets, slow                            1.131 to 1.295 ns
   lnk_rx_clk insertion                           0.916 ns (slow), 0.383 ns (fast)

6 Hand-off
==========

``make eco-views`` built the hand-off of the changed layout in
views/1.3.1. Against release 1.3's views, the abstract lists the same
136 pins with the supply pins first, the clock latencies of the SDC views
are 0.5 to 1.5 ps later, and the worst transmit lane margin is 0.719 ns
(1.3: 0.718 ns). The idle power report gives 20.366 mW of clock tree and
54.254 mW of standard cells at full load (1.3: 20.327 and 54.201 mW),
and an idle share of 12.3%. The layout netlist of the hand-off still
lists the fill cells, which release 1.3's netlist leaves out.

7 CI
====

CI ran in a clone without tags of commit b1b776b with an empty home
folder and passed in 1,454 s against 30 minutes, with a sign-off run of
this change on the same machine. It rebuilt release 1.3's routed DEF
(SHA-256 3d29fc0e...) and the changed DEF of the work tree byte for byte
(SHA-256 8b539dc7...), ran the patched bench and proved the change's
layout netlist equal to the patched synthesis.

8 Sign-off
==========

signoff/icic_1.3.1.toml ran whole on the changed layout in the work tree
(``signoff run signoff/icic_1.3.1.toml``). A first run had failed the
fanout item on the write strobe and the CRC_ERRORS address decode, and a
second had listed the changed metal layers as frozen. The third run:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 767 s
   PASS  equiv        6 of 6 items passed, 371 s
   PASS  rtl          7 of 7 items passed, 1971 s
   PASS  slack        36 of 36 items passed, 331 s
   PASS  electrical   19 of 19 items passed, 323 s
   PASS  lvs          11 of 11 items passed, 1693 s
   PASS  drc          3 of 3 items passed, 1722 s
   FAIL  goals        16 of 17 items passed, 0 s
           fail power_mw: 72.305 (at most 72.3)
   SIGNOFF FAIL icic_1.3.1 (not signed off): 30 passed; failed: goals, record; not applicable: levels, faults

The goals on the change figures held: cells added, removed, moved and
resized 0, and nets rerouted 327 against the map's 327. Setup is +0.796,
+0.769 and +0.750 ns over every end at the slow, typical and fast
corners, shift setup +6.786 ns, hold +0.003 ns, IR drop 0.127%, and DRC
and router violations 0. The rtl item rests 579 of 50,755 compare points
on random cycles, as in release 1.3. Power on the workload is 72.305 mW
against 72.3 mW, and the record item failed because no recording run was
made. Both stand on the pending list. The run's whole time was about 33
minutes.

9 Not covered
=============

``make signoff-1.3.1`` did not run in a clean clone, and no release or
recording run was made. No bench run places a link event in the cycle
of a clear. The integration tables were not generated again, since pins
and outline are release 1.3's. The spare reach after the change was not
measured by unit; the 20 groups used keep their delay cells, flops and
some buffers.
