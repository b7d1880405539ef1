.. ===========================================================================
.. eco_count_1.rst
.. Spare cells for a counter clear on release 1.3
.. ===========================================================================

======================================
Counter clear count on release 1.3, 1
======================================

The five error counters of release 1.3 clear only with rst_n. This run
counts, on release 1.3's routed layout after its timing round (routed DEF
SHA-256 3d29fc0e...), the cells that each clear rule needs and the spare
cells within reach of the counters' 80 flops. ``make eco-count`` ran
scripts/eco_count.py on the layout netlist, the routed DEF and sign-off's
func timing tables of the recording run of make_signoff_6 (slow corner
for setup and recovery, fast corner for hold). The block specification,
section 13, derives the rule from these figures.

1 Counter flops
===============

The 80 flops stand in one area of about 150 x 145 um in the centre of the
band. The table gives each counter's worst D and RESET_B slack.

.. code-block:: text

   Counter        Flops  Box (um)              Setup, slow  Hold, fast  Recovery
   CRC_ERRORS        16  1139-1258 x 559-593        +4.742      +0.251        +5.475
   MISSED            16  1205-1263 x 450-529        +4.132      +0.254        +4.106
   LINK_DROPS        16  1135-1255 x 529-559        +4.608      +0.253        +4.106
   HDR_ERRORS        16  1167-1221 x 461-514        +2.502      +0.252        +5.144
   READ_DROPS        16  1237-1282 x 454-514        +2.856      +0.259        +4.100

2 Reach
=======

A clear in front of a D input runs the D net from its driver to a spare
group and back. The reach is the one-way route length whose added delay
uses the worst D end's slack down to the register-end target of +0.79 ns,
with the Elmore delay of both wire halves on the flow's signal wire
values, the spare's mux2_1 and the weakest existing driver (xor2_1) at the
slow corner. The kit's transition limit gives a second bound, which does
not bind here.

.. code-block:: text

   worst counter D slack, slow      +2.502 ns
   setup target of register ends    +0.790 ns
   clear gate, intrinsic (mux2_1)   0.121 ns
   drive resistance mux2_1 / xor2_1 4.33 / 9.07 kohm
   signal wire                      1.46 ohm/um, 0.1652 fF/um
   reach by delay (one way)         670 um
   reach by slew, 2.51 ns limit     761 um
   reach (one way, route length)    670 um

Within 670 um of a counter flop stand 50 spare groups: 43 grid groups
and seven dense groups (three transmitter, one receiver, three solver). Two grid groups stand
within 25 um of the counters and six within 150 um.

3 Rules
=======

The write decode of the netlist gives is_write (net _042320_) and each
counter's address (the read decode, nets _036024_, _036028_, _036033_,
_036025_ and _036021_), but no net that combines them. No reset leaf net
serves only the counters: their 80 RESET_B pins hang on 23 leaf nets with
at most 7 counter loads each.

.. code-block:: text

   clear gates: 19 mux2, 61 nand-type and inverter pairs
   groups used: 19, longest detour to a group: 363 um (reach 670 um)
   decode: 5 nand2 on is_write and the address nets, clear buffers: 10
   cells of a clear per counter: 156, flops: 0
   leaf nets: 23, most counter loads on one: 7, serving only counter flops: 0

===================================  ==========================================  =====================================
Rule                                 Cells after reuse                           Within reach
===================================  ==========================================  =====================================
Write to a counter's address clears  5 nand2, 10 buffers, 80 clear functions     yes: 156 cells in 19 groups, 363 um
that counter, through D              (19 mux2, 61 pairs), no flop
One write clears all five, through   1 to 3 decode, 12 buffers, 80 clear         yes, as the row above
D                                    functions, no flop
One write clears all five, through   decode, 1 flop on clk_core, test gate,      cells yes; the flop needs a clk_core
RESET_B                              reset gate, 12 buffers; 80 RESET_B pins     leaf net, and 23 reset leaf nets are
                                     moved off 23 shared leaf nets               split
A read clears the counter            as the first row, with reg_rd               yes, but reads then change state
===================================  ==========================================  =====================================

A grid group gives four clear functions: its mux2 with one input tied
low, and three pairs of a nand-type gate (nand2, or o21ai, a21oi or a22oi
with inputs tied) and an inverter (inv, or nor2 or xor2 with inputs
tied). Its buffers and delay cell drive the clears.

4 Result and what was not done
==============================

A clear written to a counter's own address, in front of each D input,
fits the spares within reach and needs no flop, so Q2's clock and reset
hazards of a spare flop do not arise. The block specification, section
13, takes this rule.

Run eco_clear_1 made the change from a generated map, with 159 cells:
the router found four spare outputs shut in by the held wiring, and two
existing drivers needed a buffer and a decode copy to stay within the
fanout limit. The reach counts the D detour only. The clear nets' own
paths from is_write were not timed here, and on the changed layout they
set the worst counter end at +0.799 ns (run eco_clear_1, section 5).

5 Spare reach by unit
=====================

Section 7 of the report gives each unit's distance from a register to
the nearest spare group (Manhattan, group centre). Every register of the
band has a group within 144 um. The SRAM capture and port registers of
the trackers and windows stand in the pin channels, with 1,052 of 1,102
over 150 um and up to 926 um.
