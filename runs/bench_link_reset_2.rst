.. ===========================================================================
.. bench_link_reset_2.rst
.. Receiver reset in every beat, and flush give-up
.. ===========================================================================

=================================================
Receiver reset in every beat of a word
=================================================

1 Bench changes
===============

Run link_reset gained twelve receiver resets. lnk_rx_rst_n is asserted in
one beat of a symbol start, of carrier 5 or of a CRC word, and released in
the same beat of the next word of that kind, for beats 1 to 4. The partner
model sends two idle pairs ahead of the assertion, so that the word before
it is written whole, and sends the word after the release at once, so that
the receiver leaves its reset inside a word. Every reset falls on a symbol
that uses branch B.

The bench finds the beat and the kind of word in which lnk_rx_rst_n changes
from the lanes, as the receiver captures them, and the run fails unless the
reset is asserted and released in each of the four beats of every kind of
word that it falls in. The generator gives the model the partner's words as
the receiver sees them after the release: the words lost to the release and
the counts in LINK_DROPS follow from the beat (interface specification,
sections 5.2 and 5.4), as the table gives.

=============  ==========  ====================================================
Release beat   Words lost  LINK_DROPS
=============  ==========  ====================================================
1              1           1 (beat 4 of the release word alone)
2, 3           2           2 (beats 2 to 4 of the next word, two broken pairs)
4              2           1 (beat 4 of the next word alone)
=============  ==========  ====================================================

A symbol whose remote branch the flush gives up ends local-only from a
carrier that the timing decides. The bench takes any give-up point from
carrier 0 to the carriers received before the flush, as it did for the
former flush case, and now for several flushed symbols in one run. The
other eleven runs were generated again and are byte for byte as before.

2 Fault found
=============

On the RTL of commit e9b25b9 the run failed at the receiver reset in beat 1
of carrier 5 (remote symbol 0x10C2), asserted for about 8 clk_core cycles
of flush:

.. code-block:: text

   mismatch at cycle 159828: car_out word 4931: got hdr 0 data fd1dffa7 rel ff, expected hdr 0 data f7c20300 rel 81

The solver took a flush as a give-up only while it waited in its read of
branch B. Throughout this flush it was passing a carrier to the setup, so
the remote symbol was not given up. The receiver filled the rest of the
symbol with zero carriers, and the solver used them as remote data:
carriers 2 to 15 of the symbol were wrong. The model, given the remote
carriers 0 to 4 followed by eleven zeros and no give-up, gives the RTL's
words exactly. The block specification (section 7) asks for the remote
symbol in progress to be given up. The other eleven receiver resets
passed. The case is review finding R30.

The solver now gives the symbol up at a flush in whatever fetch step of a
carrier it is, while it reads branch B. The carrier in progress and every
later one are then local-only. The specification states that in section 7.
No register was added.

3 Results
=========

The sign-off command, limited to its design, bench, coverage and mutants
checks (4 jobs), gave the figures below on the fixed RTL. The whole run
took 409 s.

===========================  ==============  ====================================
Figure                       Limit           Measured
===========================  ==============  ====================================
Bench runs passing           12 of 12        12 of 12
Simulation time of the runs  40 s            9.1 s (bench check 41 s, machine loaded)
Cycles of run link_reset     \-              175,989 (148,699 before)
Line and branch coverage     90%             98.2% / 97.4%
Mutants caught               26 of 30        27 of 30, control 19 of 20
===========================  ==============  ====================================

The same check on the RTL of commit e9b25b9 failed run link_reset as in
section 2, and the other eleven runs passed. That run is the test of the
new give-up term: removing the term is the fault of section 2. The bench's
count of receiver resets on the fixed RTL reads:

.. code-block:: text

   receiver resets asserted in a symbol start word: 1, 1, 1 and 1 in beats 1 to 4
   receiver resets released in a symbol start word: 1, 1, 1 and 1 in beats 1 to 4
   receiver resets asserted in a carrier word: 2, 1, 1 and 1 in beats 1 to 4
   receiver resets released in a carrier word: 2, 1, 1 and 1 in beats 1 to 4
   receiver resets asserted in a CRC word: 1, 1, 1 and 1 in beats 1 to 4
   receiver resets released in a CRC word: 1, 1, 1 and 1 in beats 1 to 4
   summary: test link_reset, 175989 cycles, 5354 car_in words, 4950 car_out words, 5062 lnk_tx words, 0 errors

The new checks were seen to fail on bad input. The beat check, run on the
case files from before this change, reported:

.. code-block:: text

   mismatch at cycle 148699: lnk_rx_rst_n was not released in beat 2 of a carrier word

With the expected LINK_DROPS count of a release in beat 2 changed from 2 to
1 in the generator, the read-back failed, and the count was put back:

.. code-block:: text

   mismatch at cycle 154345: car_out word 4735: got hdr 1 data 3140002f rel 00, expected hdr 1 data 3140002e rel 00

The gate-level runs of the routed netlist are part of the whole sign-off
run of the release (run make_signoff_3).

4 Not covered
=============

No run holds a remote start long enough to fill the RX FIFO, so the s+3
row of the block specification, section 5.4, and drops at a full RX FIFO
are still not reached. Reading the RTL, the receiver holds 258 words
before it drops, since a held start also keeps the macro's output and
head registers full, where the specification gives the FIFO's 256. This
is from reading the RTL and was not run.
