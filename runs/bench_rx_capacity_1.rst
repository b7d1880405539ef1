.. ===========================================================================
.. bench_rx_capacity_1.rst
.. Receiver capacity behind a held remote start
.. ===========================================================================

============================================
Receiver capacity behind a held remote start
============================================

1 Cause
=======

The block specification gave the RX FIFO's 256 words as what a held remote
start can wait behind, and the interface specification dropped a word
that found the RX FIFO full. The read side of lnk_rx fetches ahead. It
reads a word into the macro's output whenever that output or the head
register is free, so a held start waits in head_q with the next word in
the macro's output, and the macro's 256 words are written behind them.
The receiver therefore holds 258 words before it drops one. No earlier run
filled the RX FIFO (run bench_link_reset_2, section 4).

The RTL is kept as it is. The partner has no flow control, and the
recovery rule of the block specification, section 5.4, needs only a
capacity that fills well within a symbol, so the two extra words change no
outcome. Both specifications and the model now give 258 words and where
they are held.

2 Bench and model changes
=========================

The testbench, the partner and the transmit lane checker read their case
files from the folder given by ``+cases=DIR``, and from tests/cases when
the plusarg is absent, so that the bench can run on cases written
elsewhere.

The model holds the capacity as ``RX_HELD_WORDS`` (the RX FIFO's 256 words
and two read ahead). ``link.fill_while_held`` keeps that many words from a
held start on and counts the rest, and ``RemoteSymbol.full_drops`` adds
those drops to LINK_DROPS. Three model tests cover the split of the kept
words, a held symbol that fills the receiver exactly and a symbol lost to
a full RX FIFO.

The design check allows at most twelve bench runs, and design.json lists
twelve, so the capacity case is appended to run pairing and has no run of
its own. After the closing reads of pairing a reset of this die starts the
first of two new segments, so the lead bound and late symbol checks ahead
of it run as before. The new segments use symbols of 256 carriers, so
that one remote symbol with its start and CRC word is exactly 258 words.
Every remote word in the table is sent before the local start that
decides the held start, so the drops do not depend on timing. The table
gives the two segments.

=========================  ==============================  ==============================
Item                       Segment 1 (after the first      Segment 2 (after a second
                           reset of this die)              reset of this die)
=========================  ==============================  ==============================
Held remote start          0x0C00, before local 0x0C00     0x0C03, before local 0x0C04
Words sent while held      258 of 0x0C00 and 3 strays      258 of 0x0C03 and 258 of 0x0C04
Words kept                 All of 0x0C00                   All of 0x0C03
Outcome of the held start  Paired, complete, CRC good      Discarded, 0x0C04 lost
LINK_DROPS                 3                               258
MISSED                     0                               1
Branch B used again        s+2 (0x0C02)                    s+3 (0x0C07)
=========================  ==============================  ==============================

The second segment is the third row of the recovery table of the block
specification, section 5.4, and the first segment is its second row with
the receiver filled exactly. The generator checks both recoveries on the
model before it writes the case. The eleven other cases were generated
again and are byte for byte as before. In the four pairing files every
entry of the former run is unchanged, and only the counts and watchdog of
their first line change ahead of the appended entries.

3 Measured capacity
===================

The run fixes the capacity at exactly 258 words. With 257 or fewer, the CRC
word of remote symbol 0x0C00 would be lost and its trailer would show the
remote branch late. With 259 or more, the start of 0x0C04 would be kept and
would pair with local symbol 0x0C04, which changes MISSED, LINK_DROPS and
the first use of branch B. A probe bound into lnk_rx outside the project,
for one run of the case while it still ran on its own, printed the
receiver at its first drop:

.. code-block:: text

   probe 20372000: full drop 1, ram 256, macro_q 1, head 1 (80000c00), held words 258, state 1

4 Failing once
==============

With the model given 256 words, the generator's recovery check refused
run pairing:

.. code-block:: text

   pairing: model uses branch B again at [], specification at 0x0c02 (first symbol 0x0c00)

With that check left out, the bench failed at the trailer of 0x0C00. The
block's trailer has remote CRC good, and the model's has remote late:

.. code-block:: text

   mismatch at cycle 39249: car_out word 1390: got hdr 1 data 20010c00 rel 00, expected hdr 1 data 20020c00 rel 00

With the expected LINK_DROPS of the second segment changed from 258 to 257
in a copy of the case files (``+cases``), run pairing failed at the
read-back, in Verilator and in the simulator alike. With that of the
first segment changed from 3 to 2, it failed at that segment's read-back. The
unchanged copy passed.

.. code-block:: text

   mismatch at cycle 76291: car_out word 2945: got hdr 1 data 31400102 rel 00, expected hdr 1 data 31400101 rel 00
   mismatch at cycle 49578: car_out word 1908: got hdr 1 data 31400003 rel 00, expected hdr 1 data 31400002 rel 00

5 Results
=========

The table gives the figures of the passing runs. The sign-off command ran
its design and bench checks with 4 jobs, and the simulator ran with 4
threads.

==================================  ==========  ==================================
Figure                              Limit       Measured
==================================  ==========  ==================================
Run pairing                         \-          BENCH PASS, 76,908 cycles
Run pairing before the fold         \-          31,460 cycles
Simulation of pairing               40 s        1.14 s (Verilator), 5.4 s (simulator)
Bench runs                          12 of 12    12 of 12 pass, simulation 8.7 s
Design check                        \-          14 of 14 items pass
Sign-off design and bench           \-          23.2 s
Case generation                     \-          67 s
Model tests                         \-          201 pass, 3 expected failures
==================================  ==========  ==================================

.. code-block:: text

   summary: test pairing, 76908 cycles, 2926 car_in words, 2944 car_out words, 2928 lnk_tx words, 0 errors
   BENCH PASS
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 22 s

6 Not covered
=============

Coverage, mutants and the gate-level runs were not run, so the longer run
pairing has not yet been seen on the netlist. Both simulators exit with 0
after BENCH FAIL, so the failures above were read from the last line of
the log, as sign-off reads it.
