.. ===========================================================================
.. release_1.1.rst
.. Release notes of version 1.1
.. ===========================================================================

==========================
ETAWAH-ICIC release 1.1
==========================

1 Release
=========

Release 1.1 is the routed layout of release 1.0.1 with the block's first
functional change carried in by a scripted ECO (run eco_function_2). A
reset of either die at any moment no longer makes the other die's
receiver take a word that was not sent whole, the master pairs remote
symbols and uses branch B again without a receiver reset, and every phase
of lnk_tx_clk lasts two clk_core periods at every stop (Design review
findings, R28 and R29). A receiver reset, however short, now gives up the
remote symbol in progress (R30). ``make signoff`` from a fresh
clone without tags or history ends SIGNOFF PASS with every project check
passed, the release run ends SIGNOFF PASS with nothing open, and CI's test command passes in such a clone (run
make_signoff_3).

2 Changes
=========

The table lists the changes at the ports, which the interface
specification (section 5) and the block specification (sections 5 and 7)
state.

=======================================  =============================================================
Item                                     Change
=======================================  =============================================================
Frame lane                               High on beats 1, 2 and 4 of a word, low on beat 3 and idle
Receiver                                 Takes a word only with that pattern from a rising edge; a
                                         word cut by a reset is dropped and counted in LINK_DROPS
Remote symbol starts                     Held only when one symbol ahead of the newest local start
                                         (or before the first one after a reset); others discarded
Recovery after a reset of either die     Branch B used again from the third symbol that both dies
                                         forward, with no lnk_rx_rst_n pulse
Receiver reset (lnk_rx_rst_n)            Gives up the remote symbol in progress in any step of the
                                         solver, so no zero carrier is used as remote data
lnk_tx_clk                               Every high and low phase two clk_core periods, the last one
                                         included, at a MODE stop and at rst_n
=======================================  =============================================================

The frame pattern is not compatible with release 1.0 or 1.0.1: both dies
of a chip pair must carry release 1.1. The integration notes (sections
4.2 and 4.3) no longer ask for the partner's receiver reset before a die's
rst_n.

3 Layout
========

The ECO added 205 cells, removed 76, resized one and moved three tie
cells of the 129,859 cells of the base, and routed 362 nets again. The
other cells and 130,295 nets keep their places and routes. Setup slack is
+0.564 ns (func, slow), and the worst hold slack is +0.080 ns (func, fast, at
the transmitter's frame register), against +0.089 ns before (run
make_signoff_3).

4 Verification
==============

The bench has two new runs, link_reset (a reset of either die in every
beat of a symbol start, a carrier and a CRC word) and tx_clk_stop (MODE bit
1 cleared in each phase), and run pairing checks the lead bound, within
twelve runs (run bench_link_reset_1). Run link_reset also asserts and
releases lnk_rx_rst_n in every beat of those words, which found R30 (run
bench_link_reset_2). The model has 93 new tests.

5 Building either release
=========================

``make signoff`` on this release rebuilds the 1.0.1 layout in
build/release_base from this tree with the base release's RTL of the link
units (base/1.0.1) in place, checks it against the checksums of the 1.0.1
layout, and then runs the ECO stage. No tag or history is needed.
Release 1.0.1 itself builds from its tag: ``git checkout v1.0.1`` and
``make signoff``.

6 Open items and known limits
=============================

* G2, G3 and G9 of release 1.0.1 stay open.
* The ECO's copied cones are not minimized (179 cells where the RTL
  changes need about a dozen and a half).
* The RX FIFO fill case of the recovery rule (the fourth symbol) has no
  bench run. Reading the RTL, the receiver holds 258 remote words before
  it drops, where the specification gives the FIFO's 256.
* The reply-queue mutant survivor is argued unreachable, with no proof run.
