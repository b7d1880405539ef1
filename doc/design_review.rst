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
cases R11 to R15. The table lists each failing case, its severity, the fix
now in the specification (ETAWAH-ICIC inter-carrier interference
canceller, cited as "block specification") and the test or run that covers
it. A cover marked "planned" has no run yet.

=====  =========================================================  ========  ==============================================================  ==========================================
No.    Failing case                                               Severity  Fix                                                             Cover
=====  =========================================================  ========  ==============================================================  ==========================================
R1     Pass p+1 needs all taps of pass p; packing products only   high      Each CMAC unit runs one carrier's passes back to back, rows     model/schedule.py hazard and cycle count;
       across carriers gives 56,180 to 64,607 cycles a symbol               in tap order, so no unit waits between passes (block            bench run workload (symbol_cycles,
       against 56,133                                                       specification section 4)                                        latency_cycles)
R2     Equalizer of 3,000 cells holds two multipliers, needing    medium    The equalizer has its own CMAC datapath (10 cycles a carrier)   Cells per unit at the first synthesis
       20 cycles a carrier                                                                                                                  (runs/)
R3     Windowed pilots mix data into the gain estimate, and a     medium    Trackers take unwindowed pilots; window leakage enters the      model test of a static channel with a
       window change reads as a 50% slope                                   solver through lambda (sections 3.2, 3.3)                       window change; bench run window
R4     A configuration write reaches the solver while it is still medium    Symbol context captured at the header, travelling with the      bench run config; model tests of writes
       in the previous symbol                                               symbol (interface specification, section 6)                     between symbols
R5     A stopped or restarted partner hangs the master            high      Pairing by index, a remote wait budget per symbol, local-only   bench run partner
                                                                            fall-back, four trailing forwarded-clock periods (section 5)
R6     Bad remote history stays in tracker B; unwritten stores    high      History count per branch with load mode (sections 3.2, 5.3)     bench runs crc, rx_reset, rst; the
       read after reset                                                                                                                     four-state reset simulation (planned)
R7     Reset synchronizer flops on the chains reset a domain in   medium    Synchronizers pass their reset pin in test mode; shift holds    Scan shift simulation (planned)
       shift                                                                both resets high
R8     62% utilization after repair does not fit 7 mm2            high      Utilization taken before the tree and repair, over the core     scripts/check_floorplan.py in CI
                                                                            less macros and halos (section 9.2)
R9     TX lanes lag the forwarded clock by more than the window   medium    Forwarded clock from a falling-edge toggle on the same lane     Sign-off slack on lnk_tx outputs and the
                                                                            clock, after the same mux                                       per-lane skew report (planned)
R10    Root-clocked enables and early macro clocks break the      medium    Leaf-clocked enables; macro offset measured apart (section 10)  Skew and insertion script (planned)
       skew target
R11    A remote symbol 6,000 cycles late leaves branch B one      high      At each local symbol older remote symbols are discarded and a   model pairing test; bench run partner
       symbol behind for good                                               newer one is held for its own local symbol (section 5.1)
R12    A per-carrier remote wait of 5,000 cycles breaks the       high      One budget of 2,500 cycles per symbol for all remote waits; a   bench run partner (latency_cycles of the
       latency limit                                                        symbol not using branch B never waits for its carriers (5.2)    late symbols); model give-up test
R13    An asynchronous rst_n clears the forwarded-clock register  medium    The divider and the toggle register stop through a synchronous  Four-state simulation of the transmitter
       and sends a runt pulse into the partner                              sequence that finishes the high phase first (section 7)         through reset; bench run rst
R14    lnk_rx_rst_n clears clk_core flops asynchronously while     medium    In clk_core the receiver reset is a synchronized flush, and the bench run rx_reset; crossing check
       branch B is streaming                                                write pointer passes one more synchronizer stage (section 7)
R15    Several read requests in one symbol deadlock car_in        medium    At most 8 replies a symbol and 16 in all; the excess is dropped bench run reads; model read-back tests
                                                                            and counted, and a read never stalls car_in (interface
                                                                            specification, section 6)
=====  =========================================================  ========  ==============================================================  ==========================================
