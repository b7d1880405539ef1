.. ===========================================================================
.. interface.rst
.. Ports, word formats, registers and ordering rules
.. ===========================================================================

===================================
ETAWAH-ICIC interface specification
===================================

1 Ports
=======

The block has the ports below. Every input is driven by ``sg13g2_buf_4``.
The link outputs load 50 fF, the carrier outputs 20 fF and the others 10 fF.

==================  =====  =====  ========  =========================================================
Port                Dir    Width  Side      Function
==================  =====  =====  ========  =========================================================
clk_core            in     1      north     Main clock, 108 MHz
rst_n               in     1      north     Block reset, active low, asynchronous
lnk_rx_rst_n        in     1      north     Link receiver reset, active low, asynchronous
test_mode           in     1      north     Test mode (section 5.3), static in func
scan_en             in     1      north     Scan shift enable
scan_in             in     16     north     Scan chain inputs
scan_out            out    16     north     Scan chain outputs
car_in_data         in     32     west      Input word (section 2)
car_in_valid        in     1      west      Input word valid
car_in_ready        out    1      west      Input word accepted when valid and ready
car_out_data        out    32     east      Output word (section 3)
car_out_rel         out    8      east      Reliability of a carrier word, 0 on other words
car_out_hdr         out    1      east      Output word is a header, trailer or read-back word
car_out_valid       out    1      east      Output word valid
car_out_ready       in     1      east      Output word accepted when valid and ready
lnk_rx_clk          in     1      south     Forwarded clock from the partner, 27 MHz
lnk_rx_d            in     8      south     Receive lanes, one bit per lnk_rx_clk edge
lnk_rx_frame        in     1      south     Receive frame lane
lnk_tx_clk          out    1      south     Forwarded clock to the partner, clk_core / 4
lnk_tx_d            out    8      south     Transmit lanes
lnk_tx_frame        out    1      south     Transmit frame lane
==================  =====  =====  ========  =========================================================

Both carrier ports follow the usual valid/ready rule: a word moves in a
cycle in which valid and ready are both high at the rising edge of
clk_core. A valid word and its data stay unchanged until accepted. The
block never lowers car_out_valid or changes car_out_data before the word is
accepted.

2 Input words
=============

Bit 31 of car_in_data tells a carrier word (0) from a header word (1).

2.1 Carrier word
----------------

=======  ========  ==========================================
Bits     Field     Meaning
=======  ========  ==========================================
31       0         Carrier word
30       pilot     Scattered pilot carrier
29       polarity  1 when the pilot's reference value is -1
28       0         Reserved, ignored
27:14    re        Real part, 14-bit two's complement
13:0     im        Imaginary part, 14-bit two's complement
=======  ========  ==========================================

2.2 Header words
----------------

=======  ===================================================================
Bits     Field
=======  ===================================================================
31       1
30:28    type: 0 symbol start, 1 register write, 2 register read
27:20    address (write and read)
19:16    reserved, ignored
15:0     symbol index (symbol start) or data (write)
=======  ===================================================================

A symbol start opens a symbol of NCAR carriers, with NCAR and the other
settings taken from the registers as they stand when the header is accepted
(the symbol context). The next NCAR carrier words are carriers 0 to NCAR-1
of that symbol. Register writes and reads may stand between any two words.
Carrier words outside a symbol are dropped and counted in HDR_ERRORS. A
header of types 3 to 7 is dropped and counted in HDR_ERRORS.

A symbol start that arrives before the open symbol has NCAR carriers first
completes the open symbol with zero carriers (pilot flag clear) and counts
one HDR_ERRORS. The block makes one zero carrier a cycle, the first in the
cycle after the edge that accepts the start. car_in_ready falls at that edge
and rises again at the edge that takes the last zero carrier. With m missing
carriers and nothing holding them back, car_in_ready is therefore low for
exactly m cycles, and the next word can be accepted at the (m+1)th rising
edge after the start. A start accepted in the cycle right after the open
symbol's own start waits one cycle for that symbol to open, so car_in_ready
is then low for m+1 cycles. A zero carrier waits like any carrier while an
earlier symbol still holds the stores (block specification, section 8.1) or
the transmitter's FIFO is full, and each cycle of waiting keeps car_in_ready
low one cycle longer. The stores never hold zero carriers back once every
earlier symbol has left car_out.

3 Output words
==============

car_out_hdr is 1 on header, trailer and read-back words, whose type stands
in bits 31:28. car_out_rel is 0 on these words.

================  ====  =========================================================
Word              Type  Fields
================  ====  =========================================================
Carrier           -     31:16 re, 15:0 im (16-bit two's complement), rel on car_out_rel
Symbol header     1     16 master, 15:0 symbol index, other bits 0
Symbol trailer    2     27:24 dropped reads (0 to 15), 22 remote used, 21:20 window B,
                        19:18 window A, 17 remote late, 16 remote CRC good, 15:0 index
Read-back         3     27:20 address, 15:0 data, other bits 0
================  ====  =========================================================

For every accepted symbol the output carries its header, then its NCAR
carriers in order (master only), then its trailer. A slave symbol has no
carriers. In the trailer, remote used is set when at least one carrier used
branch B. Remote CRC good is set when the paired remote symbol was complete
and its CRC matched. Remote late is set when the solver gave up the remote
branch in this symbol. Window A and window B give the windows used
(window B is 0 when no remote symbol was paired).

4 Registers
===========

Registers are 16 bits. MODE, WINDOW and TRACK store only their fields, and
their other bits read 0. Writes to read-only or unused addresses are
ignored, and reads of unused addresses return 0.

=======  ===========  ====  =======  ============================================================
Address  Name         Type  Reset    Function
=======  ===========  ====  =======  ============================================================
0x00     ID           RO    0x1C1C   Block identifier
0x01     NCAR         RW    2809     Carriers per symbol, written values limited to 8..2809
0x02     PASSES       RW    P max    Requested passes, the context takes min(PASSES, P max)
0x03     MODE         RW    0x0001   Bit 0 master, bit 1 link enable
0x04     WINDOW       RW    0        Bit 0 override enable, bits 2:1 override window
0x05     THR1         RW    16384    Slope metric threshold for window 1
0x06     THR2         RW    32768    Slope metric threshold for window 2
0x07     THR3         RW    65535    Slope metric threshold for window 3
0x08     TRACK        RW    0x0021   Bits 3:0 ALPHA shift, bits 7:4 BETA shift
0x09     NOISE        RW    256      Noise term, sigma2 = NOISE << 8
0x10     STATUS       RO    0        Bit 0 history A valid, bit 1 history B valid (block
                                     specification, section 5.3), bit 2 receiver flush active,
                                     bit 3 transmitter running (set while lnk_tx_clk runs, its
                                     four trailing periods included)
0x11     SYMBOLS      RO    0        Symbol starts accepted, wraps at 16 bits
0x12     CRC_ERRORS   RO    0        Paired remote symbols with a CRC mismatch, saturating
0x13     MISSED       RO    0        Master symbols with link_en set that gave up or ended without
                                     a complete paired remote symbol, saturating
0x14     LINK_DROPS   RO    0        Remote words and partial words dropped, except those of a
                                     discarded remote symbol, saturating (section 5.2)
0x15     HDR_ERRORS   RO    0        Stray carriers, short symbols and unknown headers, saturating
0x16     READ_DROPS   RO    0        Read requests dropped for a full reply queue, saturating
0x17     PASS_MAX     RO    P max    Pass maximum of this build
0x18     NUM_MACS     RO    M        CMAC units of this build
=======  ===========  ====  =======  ============================================================

MODE bits 0 and 1 of the context decide the role and the link use of a
symbol. MODE bit 1 as it stands also starts and stops the transmitter.

A write to an error counter's address (0x12 to 0x16) clears that counter in
the cycle after the write is carried out (section 6), whatever the value,
and an event in the cycle of the clear is lost. Writes to the other
read-only addresses stay ignored. Releases 1.3.1 and later clear the
counters so, and in release 1.3 they clear only with rst_n. The block
specification, section 13, derives the rule.

5 Link
======

5.1 Framing
-----------

Each direction has eight data lanes and a frame lane, sampled on both edges
of the forwarded clock. One beat is the value of the lanes between two
edges. A 32-bit word takes four beats, bits 31:24 first and bits 7:0 last,
and its first beat is captured by a rising edge. Between words the
transmitter sends idle pairs, two beats with every lane low, the first of
them also captured by a rising edge. The table gives the frame lane on each
beat.

=====================  ============  ==========
Beat                   Edge          Frame lane
=====================  ============  ==========
Word, beat 1           rising        high
Word, beat 2           falling       high
Word, beat 3           rising        low
Word, beat 4           falling       high
Idle pair, both beats  both          low
=====================  ============  ==========

The frame lane is high on the last beat so that a word cut short by a stop
of the transmitter, whose remaining beats are low, never shows the whole
pattern (section 5.4).

A forwarded symbol is its symbol start word and its NCAR carrier words as
received on car_in, reserved bit 28 included (with the zero carriers of a
short symbol), and a CRC word (bit 31 set, type 4 in bits 30:28, the CRC in
bits 15:0). Register words are not forwarded. The CRC is CRC-16 with
polynomial 0x1021 and initial value 0xFFFF, without reflection or final
inversion, over the symbol start word and the carrier words, each taken
from bit 31 down.

The transmitter runs while MODE bit 1 is set or words wait in its FIFO.
After every start from a stopped clock it sends two idle pairs before its
first word, so that the partner's reset synchronizer has released. After
its last word it runs lnk_tx_clk for four more periods (four idle pairs),
so that the partner can commit that word. Otherwise lnk_tx_clk and the
lanes are held low. The lanes change one clk_core period (9.259 ns) after
each edge of lnk_tx_clk.

Every high phase of lnk_tx_clk lasts exactly two clk_core periods
(18.5 ns), and so does every low phase while the transmitter runs. A stop,
whether MODE bit 1 is cleared or rst_n falls, ends with a falling edge
after a high phase of two periods, and lnk_tx_clk then stays low for at
least four periods before the next start. This holds in whichever phase of
lnk_tx_clk MODE bit 1 is cleared or rst_n falls.

5.2 Receiver
------------

The receiver takes the beats in pairs, each a beat captured by a rising
edge and the beat captured by the falling edge after it, and judges a pair
at the next rising edge. The table gives the outcome of a pair.

=========================  ===========================  =================================================
Word open before the pair  Frame lane on the pair       Outcome
=========================  ===========================  =================================================
No                         high, high                   A word opens with the pair as its first two beats
No                         low, low                     Idle, ignored
No                         high, low or low, high       Dropped, counts one in LINK_DROPS
Yes                        low, high                    The word is written into the RX FIFO
Yes                        any other                    The open word is dropped and counts one, and a
                                                        pair high on both beats opens a new word
=========================  ===========================  =================================================

A word is therefore written only when its four beats carry the frame
pattern of section 5.1 from a rising edge on, at the rising edge after its
last beat. A word cut short by a stop of the transmitter counts one, and a
receiver that leaves its reset in the middle of a word counts one or two.
The receiver holds up to 258 words that pairing has not yet taken, the
256 of the RX FIFO and two read ahead of it (block specification,
section 5.1). A word that arrives while all 258 are held is dropped and
counted. Behind the RX FIFO, remote words outside a symbol and those that
pairing drops from a paired symbol are counted too, but the words of a
remote symbol that pairing discards are dropped without a count.

The receiver leaves its reset two rising edges of lnk_rx_clk after rst_n
and lnk_rx_rst_n are both high. lnk_rx_rst_n must stay low for at least
three clk_core cycles. Such a pulse flushes the receiver and clears the
history count of branch B (STATUS bit 1), so branch B returns once two
paired symbols with complete remote symbols have ended after it (block
specification, section 5.3). Pairing, the bound on how far a remote symbol
may lead the local ones and the remote deadline follow the block
specification (ETAWAH-ICIC inter-carrier interference canceller, section
5).

5.3 Test mode
-------------

With test_mode = 1 and scan_en = 0 the block works as in func mode, on
clk_core alone. Clock muxes put clk_core in place of lnk_rx_clk and of the
transmitter's lane clock, every clock gate is open, and every reset
synchronizer passes its reset pin. Framing, words and ordering rules stay as
in func mode. The table gives what changes at the link ports.

================  ==================================  ==================================
Item              func                                test_mode = 1, scan_en = 0
================  ==================================  ==================================
Lane clock        clk_core / 2                        clk_core
lnk_tx_clk        clk_core / 4, each phase two        clk_core / 2, each phase one
                  clk_core periods                    clk_core period
lnk_tx_d, frame   Change one clk_core period after    Change on the rising edge of
                  each edge of lnk_tx_clk             clk_core, half a period after each
                                                      edge of lnk_tx_clk
lnk_rx_clk        Forwarded clock, 27 MHz             Ignored, may be stopped
lnk_rx_d, frame   Captured on both edges of           Captured on both edges of
                  lnk_rx_clk                          clk_core, a beat a half period
Receiver reset    Released two rising edges of        Released with lnk_rx_rst_n
                  lnk_rx_clk after lnk_rx_rst_n
================  ==================================  ==================================

The transmitter sends a beat per clk_core period, so a word takes four
clk_core periods. The receiver takes a beat per half period, with the first
beat of a word captured by a rising edge of clk_core, so a received word
takes two. The transmitter still runs lnk_tx_clk for four periods after its
last word and holds it low when stopped. In test mode rst_n clears the
lanes and lnk_tx_clk at once, so the phase rule at a stop (section 5.1)
and the stop at the end of a beat (section 5.4) hold in func mode only.

5.4 Resets of either die
------------------------

A reset of one die needs no action on the other. When rst_n falls, the
transmitter stops within four clk_core cycles at the end of a beat, keeps
the phase rule of section 5.1 and holds lnk_tx_clk and the lanes low. The
word on the lanes at that moment is cut after one, two or three beats, or
has been sent whole. The table gives what the partner's receiver does with
it. Its judgement waits for the rising edges of lnk_tx_clk after the
restart, and a reset of the partner's receiver before then clears the word
without a count.

==============  ===========================  ======================================
Beats sent      Pairs the receiver sees      Outcome
==============  ===========================  ======================================
1               high, low                    Dropped, counts one
2               high, high, then an idle     Dropped, counts one
                pair after the restart
3               high, high, then low, low    Dropped, counts one
4               high, high, then low, high   Written into the RX FIFO at the first
                                             rising edge after the restart
==============  ===========================  ======================================

A cut word therefore never reaches the partner's RX FIFO, and the two idle
pairs of the restart cannot complete it. The remote symbol that it belonged
to ends incomplete at the partner, as when the link stops.

rst_n also resets the receiver of the reset die. After the release it
drops the partial word on its lanes (section 5.2) and the remote words up
to the next remote symbol start, and counts them. If no local symbol start
has been accepted since the reset, it holds that start until the first one
decides it, and a start then discarded is dropped with its words without
a count. The master pairs remote symbols again and uses branch B again within
the bound of the block specification, section 5.4.

6 Ordering rules
================

The table gives the outcome wherever two requests meet on one resource.

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
Register write against the symbol in flight    The write changes the register when it is carried out (next
                                               row). The context of a symbol is taken at its header, so the
                                               write acts from the next symbol start after it on car_in, in
                                               every unit.
Register read against the symbol in flight     A register word is carried out in the first cycle after its
                                               acceptance in which car_in_ready is high. One accepted while
                                               the word ahead of it waits in ingest (a carrier against a full
                                               transmit FIFO or full stores, a start waiting for a context
                                               slot) waits with it, and car_in_ready stays low. The value of
                                               a read is taken when it is carried out, after every write
                                               ahead of it on car_in, so a read of STATUS or of a counter can
                                               show an event that came after its acceptance. The reply
                                               follows the trailer of the last symbol whose header was
                                               accepted before the read, or is sent at once between symbols
                                               when that trailer is already out or no symbol has started.
Register read against the trailer              car_out has an output stage of two words, the word valid on
                                               car_out and the one behind it. A read carried out while the
                                               trailer of its symbol is valid on car_out or stands behind the
                                               word valid there, or later, finds that trailer out. Its reply
                                               follows the replies held for the symbol.
Several reads in one symbol                    Up to 8 replies are held per symbol and 16 in the reply queue,
                                               besides up to two replies in the output stage. A read beyond
                                               them is dropped and counted in READ_DROPS, and in the
                                               trailer's dropped-read field (saturating at 15) when its reply
                                               would have been held. A read never stalls car_in.
Order of replies                               Replies leave car_out in the order in which their reads were
                                               accepted on car_in, so the replies held for a symbol follow
                                               its trailer in that order.
Read-back against carriers on car_out          Read-back words never stand inside a symbol (between a header
                                               and its trailer).
Local against remote symbol                    Paired by index (block specification, section 5).
Remote symbol late, missing or wrong index     The remote branch may trail the local one by about 2,500
                                               cycles (125 carriers); beyond that the symbol goes on
                                               local-only, and later symbols pair by index again. A remote
                                               symbol that ends early makes its symbol local-only at once
                                               from the first carrier that needs a remote carrier that never
                                               came (block specification, section 5.2). A remote symbol start
                                               more than one symbol ahead of the local ones is discarded, and
                                               one just ahead waits for the next local symbol start at most
                                               (block specification, section 5.1).
rst_n against traffic                          car_in_ready is low and the words in flight are lost. After the
                                               release the first accepted word is taken as usual. The
                                               transmitter stops at the end of a beat, and the partner drops
                                               a word cut short and counts it (section 5.4). The partner needs
                                               no lnk_rx_rst_n, and the master uses branch B again within the
                                               bound of the block specification, section 5.4.
lnk_rx_rst_n against traffic                   Link words are dropped, the remote symbol in progress is given
                                               up and the local branch goes on. After the release a partial
                                               word on the lanes is dropped and counted, and the next remote
                                               symbol start pairs as usual (section 5.2).
car_out_ready low                              The pipeline stalls behind out_port and car_in_ready falls when
                                               the stores are full; no word is lost.
=============================================  ==============================================================
