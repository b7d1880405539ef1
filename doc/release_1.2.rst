.. ===========================================================================
.. release_1.2.rst
.. Release notes of version 1.2
.. ===========================================================================

==========================
ETAWAH-ICIC release 1.2
==========================

1 Release
=========

Release 1.2 is a new layout of the 1.1.1 design, with two RTL changes that
keep its function, planned scan, shift constraints, a planned clock tree
and clock gating of the seldom-loaded register banks. It keeps the die,
pins and macro places of release 1.1.1, so a chip floorplan built for
1.1.1 takes it unchanged. ``make signoff`` in a clone without tags ends
SIGNOFF PASS, the release run ends SIGNOFF PASS with the lock judged, the
testbench of release 1.1.1 included, and every project check passes (run
make_signoff_5). The design review table lists the findings of the
review of release 1.1.1 as J1 to J8 and K1 to K5.

2 Targets
=========

The table gives the targets of this release against release 1.1.1. The
power figures are the project's report at the typical corner on the
workload window of 5,000 cycles, and sign-off's power is its own figure on
the whole workload run. Run power_baseline_1 reconciles the two and sets
the hand-off figure, the standard cells of the report plus the macro
estimate, at 90.1 mW for release 1.1.1. The sign-off power target is 90%
of that baseline, which is stricter than 90% of sign-off's own 115.3 mW.

=================================================  ==================  ==================  ==================
Figure                                             1.1.1               Target              1.2
=================================================  ==================  ==================  ==================
Func setup, slow, register and macro ends          +0.682 ns           +0.79 ns or more    +0.885 ns
Func setup, slow, every end with the link ports    +0.564 ns           +0.70 ns or more    +0.790 ns
Shift setup, slow                                  0 ns, latch         above 0, no latch   +6.902 ns
Hold, both modes and every corner                  +0.080 ns           0 ns or more        +0.014 ns
Clock-tree power, full load                        35.3 mW             28.2 mW at most     19.0 mW
Standard-cell power, full load                     85.6 mW             77.1 mW at most     52.5 mW
Sign-off power_mw on the workload                  115.3 mW            81.1 mW at most     70.2 mW
Hand-off full-load figure, typical                 90.1 mW             none                57.0 mW
Idle to full-load ratio                            9.6%                15% at most         12.5%
Synthesized cells                                  113,557             about 112,000       109,711
=================================================  ==================  ==================  ==================

Every locked limit still holds. The clk_core skew is 0.294 ns and its
insertion 2.822 ns at the slow corner (limits 0.6 and 3.0 ns), the SRAM
clocks lead by 1.156 to 1.308 ns (0.8 to 1.5 ns), the link windows pass
at both corners with a worst margin of 0.194 ns (lnk_rx_d[6], slow), and
IR drop, DRC, LVS and antennas are clean. The bench's cycles are those of
release 1.1.1 (56,096 and 56,370).

3 Changes
=========

The table lists the changes.

====================  ==================================================================================
Item                  Change
====================  ==================================================================================
Sources               Releases 1.1 and 1.1.1 are folded into rtl/, tb/, model/ and tests/. The ECO
                      patches and their configuration stay in release 1.1.1's commit
Tap set (J5)          The CMAC builds its second tap buffer only where pass_max(NUM_MACS) exceeds 1,
                      969 flops fewer at NUM_MACS = 3
Clock gating          Sixteen bank gates clock 6,549 flops of the CMAC, solver and trackers (run
                      clock_gating_1)
Scan (G2)             No lockup latch. The falling-edge capture flops head their chain
Shift (G3, J2)        Functional inputs held static in shift. Hold is repaired in both modes in one
                      round that ends with func setup, and only ends that miss are padded
Hold margin           0.1 ns more at the SRAM inputs alone, the sign-off margin elsewhere
Clock tree (J3)       Planned clusters, buffers and root buffer, a derived skew target, the router's
                      own options in tools/, lanes and forwarded clock on one trunk buffer
Layout equivalence    Register by register (mode strict), now that no latch lacks a partner
Mutant proofs         The equivalence checker carries the tap buffer proof, and the pass maximum
                      comes from the RTL. The equalizer's multiplier is proved unit by unit (J7)
CI (J8)               Independent steps side by side, 866 and 1,061 s in rehearsals (make_signoff_5)
Floorplan check       Accepts the kept die's lower utilization (59.5%) on that die alone
Pinout                Every signal pin fixed at its release 1.1.1 position from a pin list that
                      make pin-positions generates from that release's abstract
Mutant 32             Proved to filter with its own symbol's window under the receiver's pace, ports
                      compared in every cycle of the bench runs (run mutant_proofs_4)
====================  ==================================================================================

4 Building the releases
=======================

Release 1.2 builds with ``make layout`` from this tree. Releases 1.0.1,
1.1 and 1.1.1 build from commit 3d64816 as its README says. No tag or
history is needed.

5 Open items and known limits
=============================

* Mutant 32 (the window's tracker check with bit 4 of the position
  inverted) survives the mutants check, which catches 26 of 30 against a
  bar of 26. The locked bench cannot be extended. Run mutant_proofs_4
  proves that it filters every carrier with its own symbol's window under
  the receiver's pace, while only the bench runs show that its one-cycle
  early store write never reaches the ports.
* Sign-off's rtl check still rests 581 of 50,755 compare points, those
  of the equalizer's multiplier, on random cycles, since it does not read
  the project's unit proof, which covers 66 product registers.
* The clk_core insertion of 2.822 ns leaves 0.178 ns to its limit, and
  the worst RX lane margin fell from 0.429 to 0.194 ns.
* The die is kept at release 1.1.1's size, so utilization is 59.5%
  against the 62% that sized it.
* Nothing now proves that a load carries at most one pass, on which the
  single tap set relies. The bench's runs exercise it, and the register
  map reads back a pass maximum of 1 in a proof.
* The frame pattern of release 1.1 does not work with a partner die of
  release 1.0 or 1.0.1.
