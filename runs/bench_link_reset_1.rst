.. ===========================================================================
.. bench_link_reset_1.rst
.. Bench runs for link resets and transmitter stops
.. ===========================================================================

===========================================
Bench for link resets and transmitter stops
===========================================

1 Bench changes
===============

The bench follows the frame pattern of release 1.1 (interface
specification, section 5.1): frame high, high, low, high on the four beats
of a word and low on idle pairs. The partner model sends that pattern, and
the generated cases carry it in the partner's schedule. The transmit
monitor no longer checks beat by beat. It judges each pair of beats at the
next rising edge of lnk_tx_clk as the partner's receiver does (section
5.2), so a word is taken only with the whole pattern and any drop is a
failure, except the one word that a reset of this die cut.

The monitor also checks the forwarded clock at every edge. Every high phase
lasts two clk_core periods, and every low phase two periods, or four or
more across a stop. The four beats after every start of lnk_tx_clk must
have all lanes low (two idle pairs). During rst_n the clock and the lanes
must be low from the fourth clk_core cycle on. The power-up reset starts
from an unknown state and keeps the earlier eight cycles.

The partner model gained a cut, which stops it as its own rst_n would. It
sends the first one to four beats of a word, drives the lanes low from the
next beat, stops the clock low after a whole high phase, and later starts
again with two idle pairs.

Expected words still come from the reference model. For every reset the
generator checks that the model uses branch B again from symbol s+2, the
first symbol that both dies forward after the restart being s (block
specification, section 5.4), and stops if it does not.

2 Runs
======

Sign-off allows twelve bench runs. The two new runs take the slots of
reset_core and reset_link, whose cases now open link_reset in the same
steps (with other carrier values, since one seed serves the whole run), and
the lead bound is folded into pairing. The table gives the runs that
changed. The other eight runs differ only in the frame lane of the
partner's schedule.

=============  ========  ==========================================================================
Run            Cycles    What it checks
=============  ========  ==========================================================================
link_reset     148,699   The former reset_link case (receiver reset while a symbol streams on
                         branch B) and reset_core case (rst_n after 24 carriers on car_in). Then
                         rst_n of this die 6 to 13 cycles after the first beat of the word ahead
                         of a symbol start, of carrier 5 and of a CRC word, 24 resets that cut
                         each word after 1, 1, 2, 2, 3, 3, 4 and 4 beats. The monitor takes no
                         partial word, drops each cut word once or takes it whole at the restart,
                         and the run fails unless every kind was cut after each beat count at the
                         word asked for. After each reset the partner's first start arrives before
                         this die's first local start, waits in the RX FIFO and pairs with it,
                         LINK_DROPS and MISSED read 0 and trailer bit 22 is set again at s+2.
                         Then the partner's rst_n in every beat of a symbol start, carrier 5 and
                         a CRC word (12 cuts), its link starting again at symbol n+3. Each cut
                         is read back: LINK_DROPS +1, or +0 for a symbol start sent whole, which
                         is discarded without a count, MISSED +3, CRC_ERRORS 0, STATUS 0x000B,
                         and trailer bit 22 set again at n+5
tx_clk_stop    4,520     MODE bit 1 cleared in each phase of lnk_tx_clk twice over (the run fails
                         unless aligned words were taken in all four phases), pulses of 1, 2, 3
                         and 5 cycles in each phase, a clear while the words of a symbol wait,
                         and a restart woken by carriers after a stop
pairing        31,460    Added: a start one ahead of the newest local symbol waits and pairs, a
                         start two ahead and one 0x8002 ahead are discarded with no count in
                         LINK_DROPS, read back as 0 after a drain
=============  ========  ==========================================================================

3 Results
=========

The bench was run on the RTL of release 1.0 (commit 15c0419) and on the
release 1.1 RTL of this change, whose transmitter and receiver have these
SHA-256 sums: lnk_tx.sv aeadf1c8a733..., lnk_rx.sv 56e3a4dedaa6.... The
table gives the verdicts.

=============  ===============  ==================  ==================
Run            1.0 RTL          1.1 RTL, Verilator  1.1 RTL, simulator
=============  ===============  ==================  ==================
workload       FAIL             PASS                PASS
idle           PASS             PASS                PASS
link_reset     FAIL             PASS                PASS
tx_clk_stop    FAIL             PASS                PASS
crc_injection  FAIL             PASS                PASS
partner_stop   FAIL             PASS                PASS
pairing        FAIL             PASS                PASS
config         FAIL             PASS                PASS
window_static  FAIL             PASS                PASS
backpressure   FAIL             PASS                PASS
headers        FAIL             PASS                PASS
test_mode      FAIL             PASS                PASS
=============  ===============  ==================  ==================

On the 1.0 RTL every run with link words fails on the frame lane, and
tx_clk_stop on the last high phase of review case R28:

.. code-block:: text

   lnk_tx mismatch at 569.490 ns: frame low on a fourth beat
   lnk_tx mismatch at 875.070 ns: high phase of 27.780 ns, expected 18.520 ns

To see the other checks fail on the 1.0 logic, the bench was also run on
the 1.0 RTL with the 1.0 frame pattern put back in the monitor and the
generator and the error limit lifted. link_reset, tx_clk_stop and pairing
failed. tx_clk_stop showed 5 high and 4 low phases of 27.78 ns and two
restarts after a MODE stop with a word on the third and fourth beat after
the start. In link_reset twelve cut words were completed with idle beats
at the restart (R29), and the LINK_DROPS read-backs of the partner's cuts
were short by one to two. pairing lost branch B from symbol 0x0615 on, as
the 1.0 receiver holds a start two ahead instead of discarding it. With
the 1.0 pattern a cut after four beats reads as one after three, so that
run's count of cuts by beat does not judge the 1.0 RTL.

.. code-block:: text

   lnk_tx mismatch at 273359.830 ns: word 80000000 written when lnk_tx_clk started again, expected 8000100b or none
   mismatch at cycle 18340: car_out word 660: got hdr 1 data 20020615 rel 00, expected hdr 1 data 20410615 rel 00

The placement checks were seen to fail on the 1.1 RTL with bench settings
made wrong on purpose. With rst_n 2 to 9 cycles after the word ahead, the
cut fell on that word. With every MODE write at one offset, three phases
were reported missing. With the start's reset placed behind the symbol's
last carrier, the word ahead had left. With a quiet limit of three cycles
the first cut failed, so the 1.1 transmitter needs the whole four cycles
in some phases.

.. code-block:: text

   mismatch at cycle 24960: rst_n cut word 53 of the segment, not the symbol start word 54
   mismatch at cycle 4470: no aligned word was taken in cycle 1 after a rising edge of lnk_tx_clk
   mismatch at cycle 25202: word 53 of the segment had left before rst_n could be placed on word 54
   lnk_tx mismatch at 230925.880 ns: lnk_tx_clk or lanes not low 3 cycles into rst_n

On the 1.1 RTL link_reset reports every cut at the word asked for:

.. code-block:: text

   cuts of a symbol start word: 2, 2, 2 and 2 after 1 to 4 beats, 0 before its first
   cuts of a carrier word: 2, 2, 2 and 2 after 1 to 4 beats, 0 before its first
   cuts of a CRC word: 2, 2, 2 and 2 after 1 to 4 beats, 0 before its first

The sign-off command, limited to its design, bench, coverage and mutants
checks, gave the figures below on the 1.1 RTL. The machine ran another
sign-off at the same time (load 4 to 15), so wall times vary.

===========================  ==============  ================================
Figure                       Limit           Measured
===========================  ==============  ================================
Bench runs passing           12 of 12        12 of 12
Simulation time of the runs  40 s            8.2 to 8.4 s (bench check 20 s)
Simulated clk_core cycles    \-              575,117 (1.0 bench: 435,005)
Line and branch coverage     90%             98.2% / 97.4%
Mutants caught               26 of 30        27 of 30, control 19 of 20
Simulator, 12 runs           \-              32 to 47 s wall, four-state, seed 1
===========================  ==============  ================================

4 Not covered
=============

The receiver release in every beat of a word (lnk_rx_rst_n) is not run,
and the receiver reset still releases at the first beat of a word. No run
holds a remote start long enough to fill the RX FIFO, so the s+3 row of the
block specification, section 5.4, and drops at a full RX FIFO are not
reached. In the 24 resets on transmitted words the partner is idle across
the reset, so that LINK_DROPS is exact. A reset of this die with the partner
in the middle of a symbol is run only in the former reset_core case, where
LINK_DROPS is left out because the number of stray words depends on timing.
The partner always restarts after the solver has given up the cut symbol,
and no reset is run in test mode. The monitor checks at least four
trailing periods after the last word, not exactly four. Gate-level runs
were not made.
