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
gave R16 to R27. R28 is a weakness that a probe of the bench found, and
R29 a weakness found by reasoning about the transmitter reset. R30 is a
fault that a bench run of the receiver reset in every beat found. F1 to F5
are findings of the review of the first whole pass, which covered the
layout and the records. G1 to G8 are findings of the review of release
1.0, which read the repository and ran ``make signoff`` from a fresh
clone. G9 was found while answering G5. H1 to H8 are findings of the
review of release 1.1, and J1 to J8 of the review of release 1.1.1. Each
of these reviews read the release's commit and records and ran ``make
signoff`` from a fresh clone without tags. K1 to K5 are the style findings
of the review of release 1.1.1. L1 to L6 are findings of the review of
release 1.2, which also ran ``make signoff`` from a clone without tags,
and L7 is the open limit of release 1.2 that the plan of release 1.3
named. P1 to P5 are findings of the reading of that plan before it was
filed. M1 to M6 are findings of the review of release 1.3, which
ran ``make signoff`` from a clone without tags, and Q1 to Q5 of the
reading of the plan of release 1.3.1. The table lists each failing case, its
severity, the fix now in the specification (ETAWAH-ICIC inter-carrier
interference canceller, cited as "block specification") and the test or
run that covers it. A cover marked "planned" has no run yet.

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
     - bench runs crc_injection and link_reset (which opens with the former reset_core and reset_link cases); the four-state reset simulation (checks_1)
   * - R7
     - Reset synchronizer flops on the chains reset a domain in shift
     - medium
     - Synchronizers pass their reset pin in test mode; shift holds both resets high
     - Scan shift simulation through all 16 chains on the routed netlist (checks_1)
   * - R8
     - 62% utilization after repair does not fit 7 mm2
     - high
     - Utilization taken before the tree and repair, over the core less macros and halos (section 9.2)
     - scripts/check_floorplan.py in CI, utilization at 62% within 1 point
   * - R9
     - TX lanes lag the forwarded clock by more than the window
     - medium
     - Forwarded clock from a falling-edge toggle on the same lane clock, after the same mux
     - Sign-off slack on the lnk_tx outputs at every corner, and the per-lane link skew report at the slow and fast corners that make handoff writes (views/link_skew.rst)
   * - R10
     - Root-clocked enables and early macro clocks break the skew target
     - medium
     - Leaf-clocked enables; macro offset measured apart (section 10)
     - Clock check of skew, insertion and macro offset at the slow and fast corners, which judges the offset window at the slow corner and reports the fast corner (block specification section 10), run checks_2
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
     - Four-state simulation of the transmitter through reset; bench run link_reset
   * - R14
     - lnk_rx_rst_n clears clk_core flops asynchronously while branch B is streaming
     - medium
     - In clk_core the receiver reset is a synchronized flush, and the write pointer passes one more synchronizer stage (section 7)
     - bench run link_reset; the sign-off crossing check (signoff_full_1)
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
     - Writes of a symbol one behind the equalizer are allowed, and producers advance only into valid slots (section 8.1)
     - bench runs partner_stop and pairing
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
     - Compact per-unit operands (D, E, F, c, two tap sets; no cross terms after R18); NUM_MACS set from the first synthesis (run synth_num_macs_10)
     - Cells per unit at the first synthesis (run synth_num_macs_10)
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
     - bench run link_reset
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
     - The cause is a halt taken from MODE bit 1 itself while the lane side, on its older copy, starts one more idle pair. The divider stops with lnk_tx_clk high, and the transmitter's clock gate, which follows the halt, drops one edge. The divider now stops only after a park, a rising lane clock edge at which the lane side found nothing to send, and the clk_core side decides the stop from the lane side's own copies. Every high phase lasts two clk_core periods at either stop. The park also clears the count of idle pairs, which a stop by MODE bit 1 used to leave at two, so that the restart sends two idle pairs again (interface specification, section 5.1; block specification, section 7)
     - model tests test_framing.py (MODE bit 1 cleared in each phase and pulsed, trailing periods, restarts); bench run tx_clk_stop
   * - R29
     - An rst_n assertion can cut a TX word after two or three beats. The partner's receiver completes it with the idle beats that the transmitter sends when it starts again, and takes a word whose bits 15:0 or 7:0 are zero
     - medium
     - The frame lane is high on beats 1, 2 and 4 of a word and low on beat 3 and on idle beats, and the receiver writes a word only with that pattern from a rising edge. A word cut by a stop misses the high fourth beat and is dropped and counted (interface specification, sections 5.1, 5.2 and 5.4). A remote symbol start more than one symbol ahead of the newest local index is discarded with its words, and one that arrives before any local symbol start after rst_n waits for the first, so the RX FIFO waits for one local symbol start at most (block specification, section 5.1). Neither die's reset needs lnk_rx_rst_n, and the master uses branch B again from the third symbol that both dies forward after the restart, the fourth at most (section 5.4)
     - model tests test_framing.py (rst_n in every cycle of a stream, receiver release in every beat) and test_link.py (a cut in each beat of a symbol start, a carrier and a CRC word for a reset of either die, the lead bound); bench runs link_reset (resets in every beat) and pairing (the lead bound, and the 258 words held behind a held start with recovery at s+2 and s+3), runs bench_link_reset_1 and bench_rx_capacity_1
   * - R30
     - lnk_rx_rst_n asserted in beat 1 of carrier 5 of a remote symbol and released in beat 1 of carrier 6, about 8 clk_core cycles of flush. The solver took the flush as a give-up only while it waited to read branch B. It was passing a carrier to the setup throughout, the receiver filled the rest of the remote symbol with zero carriers, and carriers 2 to 15 of that symbol came out wrong, with the zeros used as remote data
     - medium
     - The solver gives the remote symbol up at a flush in whatever fetch step of a carrier it is, so the carrier in progress and every later one are local-only however short the flush is (block specification, section 7). The ECO of release 1.1 carries the change
     - bench run link_reset (lnk_rx_rst_n asserted and released in each beat of a symbol start, a carrier and a CRC word), run bench_link_reset_2
   * - F1
     - The north row of four coefficient macros (3,258 um) kept the core wider than the 62% outline allows and split each branch's coefficient stores. The worst setup paths ended at the A_DIN pins of u_gs_a1 and u_gs_a2
     - high
     - Each branch's five macros stand in a column on its own side, with pin edges facing shared pin channels, and the die is sized from the measured cell area at 62% (block specification, sections 9 and 11)
     - run floorplan_columns, which weighed two arrangements at global route, scripts/check_floorplan.py at 62% within 1 point in CI, and the whole sign-off run signoff_full_3
   * - F2
     - Timing closure rested on +1.7 ps and on sign-off's own parasitics fed back into the ECO. The flow timed on nominal wire values with no setup margin, so -0.19 ns became -0.633 ns at sign-off. The shift mode was not repaired, and the tracker's division by three in the read service gave -3.885 ns before repair
     - high
     - Wire values fitted to the kit's extraction rules for the estimates, and the project's own extraction of each corner with those rules (flow/rc.tcl, flow/extract.tcl). Repair keeps a setup margin of 0.1 ns, the ECO runs on the project's extraction and adds a hold round in the shift mode. The solver counts the tracker's bank and address, and every coefficient macro input comes from a port register (block specification, section 11)
     - runs rc_correlation and timing_driven_1, and the whole sign-off run signoff_full_3
   * - F3
     - The hand-off lacked the per-lane link skew at both corners and the idle power ratio on the delivered layout
     - medium
     - make handoff writes the per-lane skew report at the slow and fast corners, and the ratio of idle to full-load power on the routed layout's extraction at the typical corner
     - views/link_skew.rst, views/idle_power.rst and run checks_2
   * - F4
     - The records claimed what no record supported. Link skew was given for both corners without fast-corner RX or per-lane TX figures, idle power came from the layout before the ECO, the run table had a place_num_macs_5 row without a record, the table of run eco_1 disagreed with its text, and the project overview gave +0.0017 ns where runs/signoff.csv holds 0
     - medium
     - The checks are run again on the delivered layout and the records corrected
     - run checks_2 and the run table
   * - F5
     - 25 of 30 mutants were caught against 26. The reply order, the ready timing after a zero fill and test mode were not specified at the ports
     - medium
     - The interface specification states them (sections 2.2, 5.3 and 6). The bench checks them in run test_mode, in run backpressure with eleven reads in one symbol and one in the trailer's cycle, and in run headers at the exact cycle in which car_in_ready rises
     - the mutants check of the whole sign-off run signoff_full_3, 27 of 30 caught; run mutant_proofs_1 proves survivors 10 and 12 unobservable, and survivor 8 remains argued
   * - G1
     - ``make signoff`` from a fresh clone with an empty build folder stopped at once: the layout named the synthesized netlist by its absolute path, for which no rule existed. The target also discarded the sign-off verdict, so SIGNOFF FAIL exited 0, and the hand-off passed a link skew report that lacked a corner's section
     - high
     - The absolute name of the netlist has a rule. ``make signoff`` runs every check after a miss and exits non-zero unless the sign-off command ends SIGNOFF PASS and each project check passes. The link skew step requires a passing verdict line for each corner (scripts/check_verdicts.py)
     - run make_signoff_1 (fresh clone, one piece), the broken-input run of make_signoff_1 (a changed view, exit 2), run checks_3
   * - G2
     - Shift-mode setup rests on time borrowed at the scan lockup latch (0 ns in the sign-off slack check)
     - medium
     - Open. A lockup arrangement with its own margin changes the layout and waits for a later release
     - none yet
   * - G3
     - The shift-mode hold round pads the scan paths with 95 hold buffers and costs func setup 0.227 ns at the slow corner, and no func round follows it
     - medium
     - Open. Hold margin built into the scan stitching changes the layout and waits for a later release
     - none yet
   * - G4
     - The hand-off SDC views sourced the sign-off install's port budget helper by an absolute path, counted the carrier and scan budgets from a helper value that no view stated, and found the lane clock mux with a pattern anchored at the top, so under a chip hierarchy the lane clocks were lost
     - high
     - The views are written by script from the delivered layout. Each states the reference latency of clk_core, early and late, at each corner as numbers, and its object names follow an instance path (integration notes, section 2.1)
     - run handoff_sdc_1 and ``make handoff-sdc-check``, part of ``make signoff``
   * - G5
     - The integration notes held sections 9 and 10 twice, with first-floorplan figures in the second copy, and pin, clock insertion and IR figures of earlier runs. The source of the macros' power was not named
     - medium
     - Outline, pin, clock, IR and reference latency tables are generated from the delivered abstract, views and records (scripts/integration_tables.py). Section 7.1 names the macro power's source
     - run integration_tables_1
   * - G6
     - Two mutant survivors, the context-slot reset and the window clamp, were argued unobservable with no proof recorded
     - medium
     - Both are proved on their units with the formal tools: the clamp against the filter with every 14-bit input free, and the slot reset in four parts (register map, readers of the bit, both trackers, and the order of carriers and slot writes in ingest and the receiver). Survivor 8 (reply queue pick) stays argued, with no proof run
     - run mutant_proofs_1 (``make mutant-proofs``), each proof seen failing on a bad input
   * - G7
     - Three project checks could not fail: the floorplan check's signal wire item ran on the placed DEF, the clock check fell back to estimated parasitics without a SPEF and judged them as the slow corner, and the floorplan check judged the die against 7.0 mm2
     - medium
     - The signal wire item runs on the routed DEF (``make route-wire-check``), the clock check fails without the corner's SPEF, and the die is judged against the outline goals (at most 6.5 mm2, aspect 1.59 to 1.61)
     - run checks_3, each check seen failing on a bad input
   * - G8
     - The README and two records named the delivered layout by a commit that is not in the history, the run table held a row without a record, and the wire value record used an undefined run name and repeated a sentence
     - low
     - The records name commit 2941bfd, the row is removed, and the record names the slack-only run that gave its figure
     - the run table and runs signoff_full_3, checks_2 and rc_correlation
   * - G9
     - The idle power report's macro figure at full load (0.435 mW) is about a tenth of the energy of the accesses in its window (4.48 mW), because the power command weights the macros' clock-pin tables by the product of the enable duties
     - low
     - The idle ratio counts the standard cells only and stands. The macros' power at full load and at idle is estimated from their access energy (H7). The sign-off power figure was not examined for the same effect
     - integration notes, section 7.1; runs integration_tables_1 and macro_power_1
   * - H1
     - Shift-mode setup rests on time borrowed at the scan lockup latch (G2), and the shift-mode hold round pads the scan paths and costs func setup 0.227 ns at the slow corner (G3, run eco_2)
     - medium
     - Open. Both need a new layout, which waits for the next release with the testbench locked
     - none yet
   * - H2
     - CI proved only the synthesized netlist against the RTL. The layout's equivalence target compared the RTL with a placement and did not end in 34 minutes, and the early and placement checks had left CI, while the ECO found its changed ends by random simulation. The floorplan check passed 130,722 of 130,862 signal nets routed without naming the other 140
     - high
     - CI proves the delivered layout's netlist equal to the RTL in two steps, the patched RTL against its synthesis and that synthesis against the routed netlist with scan held off (``make eco-equivalence equivalence-layout``). It runs the early check and the floorplan check on the base's placement, which the ECO keeps. The floorplan check counts the nets without wires by class (64 unconnected FIFO read outputs, 76 nets the ECO left without pins), and an unrouted net of two or more pins fails it
     - run ci_checks_1 (each step seen failing on a netlist with one gate swapped and on a placement with one macro moved), run macro_power_1 (the net classes, seen failing on a DEF with one net's wires removed), and the CI rehearsal of run make_signoff_4
   * - H3
     - The ECO did not follow the specification's ECO rule. rtl/ held release 1.1's RTL, the frozen RTL stood apart, no patch lay under eco/, the ECO had no sign-off configuration of its own, and [frozen] did not keep the placement
     - high
     - rtl/, tb/, model/ and tests/ hold release 1.0.1's sources, from which make rebuilds the base layout and checks it against the 1.0.1 checksums. Each later change is a patch under eco/ that make applies to a copy. signoff/icic_eco.toml includes the same limits, keeps ports, pins, pin order, outline, clock tree and placement of the base, lists the 76 removed and 3 moved cells with the reason, and bounds cells added, removed and moved and nets rerouted. The function checks run on the patched sources. The copied cones are not minimized in this release (179 copied cells where about 18 are needed)
     - run eco_function_3 (the rearranged ECO gives the routed DEF of eco_function_2 byte for byte) and run make_signoff_4
   * - H4
     - Figures came from other layouts or from no record. The README gave 113,683 cells where the record holds 113,557, a fast macro offset that no record holds, and the integration tables read the clock record of the 1.0 layout
     - medium
     - The tables are generated from one release run and the hand-off views, and the generator stops when a record names another layout than views/MANIFEST.rst. The prose refers to the tables
     - run integration_tables_2 (seen failing on the record of checks_2)
   * - H5
     - The mutant proofs of run mutant_proofs_1 predate the link and solver changes of release 1.1, no record of 1.1 listed the survivors, and the reply-queue survivor and the control survivor 96 (CMAC write-back buffer select) had no proof or test
     - medium
     - The proofs run on the delivered RTL (``make mutant-proofs``), and the survivors 8, 10, 12 and 96 are recorded by number and mutation. New proofs show the reply queue's pick (8) and the CMAC buffer select (96) unobservable, the latter for an array of three units or fewer, each with a task on a bad input that fails
     - run mutant_proofs_2
   * - H6
     - The receiver holds 258 remote words before it drops one, where the specification gave the RX FIFO's 256, and no bench run filled the RX FIFO or checked the recovery of branch B at s+3
     - medium
     - The figure is 258 (256 in the macro, one word in its read output and the held start in the head register). The partner has no flow control and the recovery rule counts whole symbols, so the figure changes no outcome and the RTL stays. The specification, the interface specification and the model give 258. Run pairing fills the receiver past its capacity and checks the drop count, the kept words and the recovery at s+2 and s+3 against the model
     - run bench_rx_capacity_1
   * - H7
     - A run record quoted a sign-off line that named a folder outside the repository, the release runs judged the lock as not applicable, and the macros' power in the idle-power report was about a tenth of their access energy (G9)
     - medium
     - The line is paraphrased. The release run runs in a clone beside the locked limits and judges the lock. views/macro_power.rst gives the macros' power at full load and at idle from the Liberty access energy and the workload's access counts, marked as an estimate from the macro model
     - runs make_signoff_4 and macro_power_1
   * - H8
     - The README carried the project's history, the Makefile's banner described only synthesis, the ECO patch script wrote its Tcl as Python string lines, and three ECO scripts opened by summarizing their options or steps
     - low
     - The README is short and the history stands in the release notes. The patch script fills the lists of a plain Tcl template (scripts/eco_patch.tcl)
     - run eco_function_3 (the template gives the same routed DEF)
   * - J1
     - The ECO's goals bound cells added, removed and moved and nets rerouted at exactly 205, 76, 3 and 567, which were the measured figures. No record said that the 567 nets are the 362 rerouted nets of the ECO report and the nets of the 205 new cells. The one resized cell had no goal, and 179 copied cone cells stood where about 18 were needed, which cost the end fetch_q[1] about 0.69 ns
     - medium
     - Release 1.2 is a new layout of the 1.1.1 RTL, so it carries no copied cone. The release notes of 1.1.1 state where the goals came from and how the 567 nets divide
     - Release notes of version 1.1.1 (ETAWAH-ICIC release 1.1.1, section 3)
   * - J2
     - The records blamed the cost of the shift hold round (G3) on hold buffers on lnk_rx_d, but the worst func end after that round is the output lnk_tx_d[2], at +0.564 ns (its lane margin of 0.848 ns less the 0.28 ns uncertainty). The shift constraints give every input and every output a 0 ns minimum delay on clk_core, and no record listed the 95 added cells or the func ends before and after the round
     - medium
     - A record gives the worst func ends of the layout before and after the shift round and the cells that the round added, and names the cause: the round padded the transmit lanes, which met hold, and shrank their port buffers. The shift constraints hold the functional inputs static by case analysis, with the reason written, and every output keeps its budget and hold check. The layout meets those checks without padding, since hold is repaired in both modes in one round that ends with func setup and pads only ends that miss
     - runs shift_round_1 and layout_1
   * - J3
     - The layout configuration sets the clock tree arguments to two of the router's own options (a skew bound of 0.3 ns and latency taken as skew) outside the tools folder. That replaces the stock argument list, so sink clustering and clock net repair are off. The 0.3 ns bound is derived nowhere (limit 0.6 ns, measured 0.153 ns), no buffer list, cluster size, diameter or root buffer is planned, and the clock tree takes 35.3 of 85.6 mW at full load
     - medium
     - The router's options stand in the tools folder. The skew target is derived, and the clustering and buffers of the tree are planned and recorded with the tree's buffers, levels and wire
     - Block specification, section 10.1, runs clock_tree_1 and layout_1, and Tools, section 1
   * - J4
     - Two full-load power figures disagree by 29 mW. Sign-off gives 115.3 mW, the project's report 85.6 mW of standard cells and 0.46 mW of macros, and the macro model 4.48 mW. Nothing reconciled their windows, activity sources or what each counts
     - medium
     - One record reconciles the figures and gives one hand-off figure, which is also the baseline of any power work
     - run power_baseline_1
   * - J5
     - With NUM_MACS = 3 the pass maximum is 1, and tap buffer 1 is never written or read (run mutant_proofs_2). The CMAC unit still keeps taps_q[2][10], about 960 clocked flops over the three units
     - medium
     - Tap buffer 1 is built only where pass_max(NUM_MACS) is greater than 1, and the proof takes its pass maximum from the RTL's
     - run clock_gating_1
   * - J6
     - The icic rows of runs/signoff.csv held release 1.1's figures, while signoff/icic.toml named the 1.0.1 base (113,514 cells, +0.089 ns hold)
     - medium
     - Each configuration's rows come from its own layout
     - the icic rows of runs/signoff.csv, written by run make_signoff_5
   * - J7
     - The README gave the layout's netlist as proved equal to the RTL without a limit. The RTL side of the two-step chain is synthesis's reference with synthesis hints, and sign-off's rtl item leaves 566 of 53,662 compare points (u_eq.u_mac.prod_im) on random cycles
     - medium
     - Those points are closed, or the limit is stated where the claim stands
     - run mutant_proofs_3, and the limit beside the claim in README section 2
   * - J8
     - CI took 1,602 to 2,055 s against its aim of 30 minutes, and a record called an hour acceptable
     - low
     - CI runs its independent steps side by side. The model tests, the function checks and synthesis start together, the layout is built once while the netlist is proved, and the placement and layout checks then run together. CI prints its whole time at the end, and the time is recorded against 30 minutes
     - run ci_time_1
   * - K1
     - The README and the run records of release 1.1.1 had unnumbered sections
     - low
     - The README's sections are numbered as a datasheet's, and new run records number theirs
     - README sections 1 to 3, run ci_time_1
   * - K2
     - The README gave its closed and open items as fragments after a label and a colon
     - low
     - The items stand in a table, introduced by a sentence, with the state and the review case or run of each
     - README section 2
   * - K3
     - A run record (ci_checks_1) repeated the equivalence checker's exit codes outside the tools folder
     - low
     - The record names the verdicts only, and the exit codes stand once in the tool notes
     - Tools, section 4, and run ci_checks_1
   * - K4
     - Three new scripts (swap_gate.py, move_macro.py and drop_outputs.py) repeated their banner in a docstring that summarized their options
     - low
     - The docstrings are removed, and each script keeps a short help line
     - run ci_time_1 (drop_outputs.py in CI, and the fault targets with swap_gate.py and move_macro.py)
   * - K5
     - The CI script defended routine lines in comments and repeated the kit and flow folder defaults that the Makefile sets, and some banners held ten words or more
     - low
     - The defaults and the comments on routine lines are removed. A comment stays on the build folder, which must exist before any step starts. Every banner's description is cut below ten words
     - run ci_time_1 (CI in an empty environment), and the banners of the source files
   * - L1
     - The 1.2 netlist filled release 1.1.1's kept die to 59.5% against the specification's 62%, and the floorplan check was given an exception for that die so that the miss passed
     - medium
     - A new die of 3,200 x 2,000 um is derived for 62% with the spares included, and the check holds 62 +- 1% on every die. It fails on release 1.2's placement
     - Block specification, sections 9.2 and 11.2, and run layout_2 (62.4%, and the failing check on release 1.2's placement)
   * - L2
     - The worst RX lane margin fell from 0.429 ns (release 1.1.1) to 0.194 ns, because clk_core's clustering was applied to lnk_rx_clk (48 cells, 7 levels, 1.150 ns of insertion)
     - medium
     - The receive clock has a plan of its own: each capture flop one cell below the receive mux, the tree built before clk_core's and held
     - Block specification, section 10.2, and runs clock_tree_2 and make_signoff_6
   * - L3
     - The plan puts one buf_16 at the root, but the built tree had 26, and its insertion of 2.822 ns left 0.178 ns to the limit
     - medium
     - The tree builder's root cell also roots every gated net, so it is a buf_8 and the pin's buffer becomes a buf_16 after the tree. The plan allows size-16 trunk repeaters for the long trunks, with the measured reason. The gates' cost and the setup that skew costs are counted in section 10.1
     - Block specification, section 10.1, and runs clock_tree_2 and make_signoff_6
   * - L4
     - The README named a clean-clone run as the source of figures that a failing recording run made, two records called run5 the layout of release 1.2, and the hand-off SDC check was recorded on older views
     - low
     - Every figure names the run that made it. The records say that release 1.2's layout is make_signoff_5's, and the hand-off SDC check is recorded again on release 1.3's views
     - runs layout_1, runs.rst, handoff_sdc_2 and make_signoff_6
   * - L5
     - mutant_proofs_4 lists five things that its proof of survivor 32 does not cover, but the README listed two and the release notes one, and a README row named CI without a run
     - low
     - The README lists every item, and each row names its run
     - README section 2.1
   * - L6
     - Three banners held ten words or more
     - low
     - The three descriptions are cut below ten words, and every banner of the repository was counted again
     - tools/unit_synth.tcl, formal/register_cone.py and formal/window_ready_compare.py
   * - L7
     - The single tap set relies on a load carrying at most one pass, and nothing proved it
     - medium
     - The register map's clamp and the solver's loads are proved by induction to stay within the pass maximum, each with a bad input that fails
     - run one_pass_1 (make one-pass-proofs, part of make mutant-proofs)
   * - P1
     - Spare cells must serve a stated purpose, since every cell serves the function and clock gates stand behind wrappers
     - medium
     - A specification section states that spares are for changes in metal and derives their amount, and no clock gate is made for spares
     - Block specification, section 12
   * - P2
     - At the derived die with the 80 um single channel, the pair channels would fall to about 95 um, under what run floorplan_columns saw route
     - medium
     - The pair channels stay at 102.02 um and the single channel takes the difference, 64.22 um with its track count derived
     - Block specification, sections 9.1 and 11.2, and run layout_2
   * - P3
     - The clock tree's baseline is trial E, not trial A, and weaker trunk buffers raised insertion in trials C and D
     - medium
     - The size-16 buffers are traced to the tree builder's root cell before any is removed, and trials on the delivered placement decide the trunk cells
     - run clock_tree_2, sections 1 and 3
   * - P4
     - The spare flops' rules contradicted each other and the flow
     - medium
     - A spare flop is on a chain and drives only the next scan input, the synthesized netlist has no spare, and the utilization counts every placed cell. A trial layout passed equivalence, structure, crossings and the scan shift simulation before the rules were written
     - Block specification, section 12, and run layout_2
   * - P5
     - A uniform spare mix without AOI, OAI or delay cells would not have served release 1.1's change
     - medium
     - The mix and the density follow release 1.1's change: dense groups at the link units and the solver's fetch control, and AOI, OAI and delay cells in every group
     - Block specification, section 12.1
   * - M1
     - The power misses were blamed on the spare flops' clock pins, which the power report counts with the registers, the trade of the size-16 trunk repeaters was not stated, run b had no power figure, p1 carried two changes, and the tree builder may use size-16 buffers at every level
     - medium
     - Run b's power is measured and the trade stated in section 10.1, the cause is corrected in the pending list, the README and release notes 1.3, and p1 is described as both changes. Confining size-16 buffers to named trunks is left to the next full layout
     - run layout_3; planned for the size-16 confinement
   * - M2
     - No metal-only change can be made on this layout. The timing round places fill again, no configuration keeps the base layers, the spare check fails on any used spare, and spare reach was measured only at creation
     - high
     - A metal-only stage routes only the nets of a generated spare map with every other net held, and a check compares every other line of the DEF with the base. The change has its own configuration with [frozen] base layers, and the spare check takes the map of used spares. Spare reach is measured on the routed layout by unit, and again for the spares that the change leaves
     - runs eco_count_1, eco_clear_1 and eco_clear_2, signoff/icic_1.3.1.toml
   * - M3
     - The README gave the release run as the source of figures that came from the recording run, and the run table had no rows for runs b, p1, p2 and p3
     - low
     - The README and release notes 1.3 name the recording run as the source and keep the release run apart, and the run table lists the four runs
     - README section 1, runs/runs.rst
   * - M4
     - Two commits marked as tool changes also changed flow and check files, and a banner had ten words
     - low
     - Release notes 1.3 list what the two commits changed, tool changes stand in commits of their own, and the banner is cut
     - release notes 1.3, section 7
   * - M5
     - Hold of +0.003 ns and insertion 0.017 ns under target rest on repair with zero margin
     - medium
     - The README states that both margins belong to release 1.3's database. The change keeps every clock net and every other net's wiring, and sign-off times every end again, the 80 counter ends listed at every corner in both modes. No spare flop is used, so the +0.003 ns path keeps its cells and wiring
     - run eco_clear_1, README section 2.1
   * - M6
     - The error counters clear only with rst_n, so a saturated counter stays saturated for the rest of the drive
     - high
     - A write to a counter's address clears it, in front of each D input (section 13). Release 1.3.1 makes the clear in metal with 159 spare cells, and the patched headers run clears each counter alone, in traffic and saturated
     - runs eco_count_1 and eco_clear_1
   * - Q1
     - The plan promised a metal-only clear without counting the cells it needs
     - medium
     - The cells of four rules are counted on the routed layout, with the reach derived from the worst counter end's slack and the wire values
     - run eco_count_1, section 13.1
   * - Q2
     - Spare flops run on gated unit clocks with their reset tied, so a clear captured by one could be lost
     - medium
     - The chosen rule needs no flop
     - section 13.1, run eco_count_1
   * - Q3
     - An incremental route moves neighbours and clock trunks, which the thin hold and insertion margins cannot bear
     - medium
     - The metal-only stage holds every other net as special wiring while the router works, and a check finds every net outside the map unchanged, clock nets included. It was seen failing on a moved wire
     - run eco_clear_1, section 3
   * - Q4
     - The layout equivalence job ties every spare flop, and CI judges only release 1.3's layout
     - medium
     - The job ties only the spare flops that the map does not name, proves the change's layout netlist equal to the patched synthesis and fails with a used spare left unconnected. CI makes the change and proves it
     - run eco_clear_1, section 4
   * - Q5
     - The locked bench cannot see a header of an unknown type clear a counter that holds a count
     - medium
     - The rule clears only on a write, and headers of unknown types are never writes. The patched headers run sends types 3, 5 and 7 to each counter's address while it holds a count
     - section 13.2, run eco_clear_1
