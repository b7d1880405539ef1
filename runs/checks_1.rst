.. ===========================================================================
.. checks_1.rst
.. The project's own checks on the routed design
.. ===========================================================================

=========================
Project checks, first run
=========================

``make -k checks`` ran on the routed design of the whole sign-off run
(build/flow, commit e60086f), with parasitics extracted from the routing.

=======================================  ===========================  ===========================  ======
Check                                    Limit                        Measured                     Result
=======================================  ===========================  ===========================  ======
clk_core register skew, slow / fast      0.6 ns                       0.221 / 0.112 ns             met
clk_core insertion, slow / fast          3.0 ns                       2.449 / 1.083 ns             met
Macro clock offset, slow                 0.8 to 1.5 ns                1.077 to 1.205 ns            met
Macro clock offset, fast                 0.8 to 1.5 ns                0.474 to 0.518 ns            missed
lnk_rx_clk insertion, slow / fast        3.5 ns                       0.984 / 0.421 ns             met
RX lane pin-to-capture skew              within 1.2 ns of insertion   -0.885 to -0.691 ns (slow)   met
TX lane change after each edge           9.259 +- 1.0 ns              within the window, both      met
Idle to full-load power                  15%                          10.2%                        met
Control outputs after reset, 4-state     all known                    6 of 6 known                 met
Scan shift through every chain           all chains                   16 chains, 15,982 flops      met
=======================================  ===========================  ===========================  ======

The macro clock offset comes from the depth of the tree above the SRAM
clock pins and scales with cell delay, so at the fast corner it is about
half the slow corner's. The window of 0.8 to 1.5 ns was derived from the
slow-corner read path and the macros' slow-corner input hold, and the
specification gives it without a corner; the fast-corner figure stands in
signoff/pending. Setup and hold slack at the fast corner pass in sign-off.

A first run of the scan shift on an earlier layout failed on chains 7, 8,
10 and 11: the transmitter's lane clear came from a scan flop, so shifting
pulsed the clear. The RTL fix (commit 08fc8e2) holds the clear inactive in
test mode, and all 16 chains then shift.

Idle power is taken at the typical corner over the whole idle run, and
full load over 5,000 cycles of the workload from 1 ms on.
