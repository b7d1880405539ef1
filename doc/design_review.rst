.. ===========================================================================
.. design_review.rst
.. Findings of the plan reviews and what covers them
.. ===========================================================================

======================
Design review findings
======================

1 Findings
==========

The plan was reviewed before design work by readers who had no part in it
and worked concrete cases through it. A second reading of the plan added
cases R11 to R15. The specification changed the pass schedule and the
solver's leakage model, and a further review of those changes by a reader
who had no part in them, together with the reference model's own checks,
gave R16 to R27. R28 is a weakness that a probe of the bench found. The table lists each failing case, its severity, the fix
now in the specification (ETAWAH-ICIC inter-carrier interference
canceller, cited as "block specification") and the test or run that covers
it. A cover marked "planned" has no run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Pass p+1 needs all taps of pass p; packing products only across carriers gives 56,180 to 64,607 cycles a symbol against 56,133
     - high
     - Each CMAC unit runs one carrier's passes back to back, rows in tap order, so no unit waits between passes (block specification section 4)
     - model/schedule.py hazard and cycle count; bench run workload (symbol_cycles 56,096, latency_cycles 56,368)
   * - R2
     - Equalizer of 3,000 cells holds two multipliers, needing 20 cycles a carrier
     - medium
     - The equalizer has its own CMAC datapath (10 cycles a carrier)
     - Cells per unit at the first synthesis (runs/)
   * - R3
     - Windowed pilots mix data into the gain estimate, and a window change reads as a 50% slope
     - medium
     - Trackers take unwindowed pilots; window leakage enters the solver through lambda (sections 3.2, 3.3)
     - model test of a static channel with a window change; bench run window_static
   * - R4
     - A configuration write reaches the solver while it is still in the previous symbol
     - medium
     - Symbol context captured at the header, travelling with the symbol (interface specification, section 6)
     - bench run config; model tests of writes between symbols
   * - R5
     - A stopped or restarted partner hangs the master
     - high
     - Pairing by index, a bound on the remote lag, local-only fall-back, four trailing forwarded-clock periods (section 5)
     - bench runs partner_stop and pairing
   * - R6
     - Bad remote history stays in tracker B; unwritten stores read after reset
     - high
     - History count per branch with load mode (sections 3.2, 5.3)
     - bench runs crc_injection, reset_link, reset_core; the four-state reset simulation (checks_1)
   * - R7
     - Reset synchronizer flops on the chains reset a domain in shift
     - medium
     - Synchronizers pass their reset pin in test mode; shift holds both resets high
     - Scan shift simulation through all 16 chains on the routed netlist (checks_1)
   * - R8
     - 62% utilization after repair does not fit 7 mm2
     - high
     - Utilization taken before the tree and repair, over the core less macros and halos (section 9.2)
     - scripts/check_floorplan.py in CI
   * - R9
     - TX lanes lag the forwarded clock by more than the window
     - medium
     - Forwarded clock from a falling-edge toggle on the same lane clock, after the same mux
     - Sign-off slack on the lnk_tx outputs at every corner and the per-lane link skew report at both corners (checks_1)
   * - R10
     - Root-clocked enables and early macro clocks break the skew target
     - medium
     - Leaf-clocked enables; macro offset measured apart (section 10)
     - Skew, insertion and macro offset script at both corners (checks_1; the fast-corner offset is open)
   * - R11
     - A remote symbol 6,000 cycles late leaves branch B one symbol behind for good
     - high
     - At each local symbol older remote symbols are discarded and a newer one is held for its own local symbol (section 5.1)
     - model pairing test; bench runs partner_stop and pairing
   * - R12
     - A per-carrier remote wait of 5,000 cycles breaks the latency limit
     - high
     - The remote branch may trail by 125 carriers or one wait of 2,500 cycles; a symbol not using branch B never waits for its carriers (5.2)
     - bench runs partner_stop and pairing; model give-up test
   * - R13
     - An asynchronous rst_n clears the forwarded-clock register and sends a runt pulse into the partner
     - medium
     - The divider and the toggle register stop through a synchronous sequence that finishes the high phase first (section 7)
     - Four-state simulation of the transmitter through reset; bench run reset_core
   * - R14
     - lnk_rx_rst_n clears clk_core flops asynchronously while branch B is streaming
     - medium
     - In clk_core the receiver reset is a synchronized flush, and the write pointer passes one more synchronizer stage (section 7)
     - bench run reset_link; the sign-off crossing check (signoff_full_1)
   * - R15
     - Several read requests in one symbol deadlock car_in
     - medium
     - At most 8 replies a symbol and 16 in all; the excess is dropped and counted, and a read never stalls car_in (interface specification, section 6)
     - bench run backpressure (reads beyond the limit); model read-back tests
   * - R16
     - A summed remote budget of 2,500 cycles is spent by any steady lag of one cycle or more, since the solver is faster than the input
     - high
     - The bound is a lag of 125 carriers or a single wait of 2,500 cycles, so a steady lag costs nothing (section 5.2)
     - bench run workload with the partner 100 cycles behind; bench runs partner_stop and pairing
   * - R17
     - A local-only symbol whose remote symbol is given up at its end leaves the zero completion of branch B blocked by the store rule; branch B stalls until reset
     - high
     - Writes of a symbol one behind the equalizer are allowed, and   b producers advance only into valid slots (section 8.1)
     - ench run partner (stop and restart)
   * - R18
     - Cross-branch terms kept at equal m only make the pass matrix indefinite, so passes drift away (P = 4 worse than P = 0)
     - high
     - Each branch solves its own exact Gram system and the MRC weights beta combine the branches; 38 products a pass (sections 3.3, 4)
     - model tests of positive eigenvalues and of P = 4 improving on P = 0
   * - R19
     - Windows 1 to 3 lose the output (1 to 4 dB) when the solver models only the Doppler leakage
     - high
     - The leakage model holds the window's own spreading c0 and c1; windows 1 to 3 still reach only 14, 8 and 5 dB with exact taps and are kept for high slope by the threshold reset values
     - model Doppler test per window
   * - R20
     - Pass state of one carrier per unit at M = 10 takes about 25,000 flops, near the whole cell area
     - high
     - Compact per-unit operands (D, E, F, c, two tap sets; no cross terms after R18); NUM_MACS set from the first synthesis        (
     - Cells per unit at the first synthesis runs/)
   * - R21
     - A unit's final taps are overwritten by its next carrier when car_out stalls for about 12 cycles
     - high
     - A unit loads its next carrier only after the equalizer has taken its final taps (section 4)
     - bench run backpressure
   * - R22
     - A held remote symbol waits for a local index that was skipped; an index wrap from 65535 to 0 reads as older
     - medium
     - The pairing decision is taken again whenever the open local symbols change; indices compare modulo 2^16
     - bench run pairing
   * - R23
     - A 2-bit progress number three ahead aliases one behind
     - medium
     - At most three symbols held; producers advance only into valid slots (section 8.1)
     - bench run config (slave and short symbols)
   * - R24
     - Taps saturate where the carrier gain is below 4,096
     - medium
     - Taps scaled to 2^25 and the equalizer rounds at 13
     - model MRC corner tests
   * - R25
     - A short lnk_rx_rst_n pulse is missed by the flush; a header in the first edges after the release is lost
     - medium
     - lnk_rx_rst_n held at least two cycles; the transmitter sends two idle pairs after each start (interface specification)
     - bench run reset_link
   * - R26
     - Remote use is decided before the end of the previous symbol has updated the history
     - low
     - The solver starts a symbol only after the end of the previous one (section 5.2)
     - bench run crc_injection
   * - R27
     - The Doppler leakage had the wrong phase, so passes made the output worse with an exact channel
     - medium
     - q is v turned by -j (section 3.3)
     - model Doppler test
   * - R28
     - A probe of the bench cleared MODE bit 1 while the transmitter idled with its clock running; in one of four phases the last high phase of lnk_tx_clk lasted three clk_core periods (27.8 ns) instead of two
     - low
     - No fix yet. The phase is longer, never shorter, and the lanes are idle then, so the partner takes no false word; the transmitter's stop sequence is to be aligned to a full period
     - none committed (the probe stays out of the runs until fixed)

