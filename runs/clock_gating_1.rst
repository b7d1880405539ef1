.. ===========================================================================
.. clock_gating_1.rst
.. Single tap set and bank clock gates
.. ===========================================================================

===================================
Tap set and bank gates, first run
===================================

At full load the registers take 41.0 mW and the clock tree 35.3 mW of the
85.6 mW of standard-cell power (idle and full-load power report of the
hand-off views), and only the eight coarse gates near the root stop any
clock. This run makes two RTL changes that keep the function. The CMAC
units of an array whose pass maximum is 1 no longer build a second tap
set, and the wide register banks that load seldom get clock gates of their
own inside their unit.

1 Second tap set
================

With NUM_MACS = 3 the pass maximum is 1. Every pass then writes tap buffer
0 and reads only the MRC taps, so ``taps_q[1]`` of each unit was never
written or read, 320 flops a unit. cmac now takes ``PASS_MAX`` from the
solver (``pass_max(NUM_MACS)``) and builds the second buffer, the buffer
select and its three pipeline flops in ``g_two_buffers`` only when the pass
maximum is above 1. After this change alone, synthesis at NUM_MACS = 10
(pass maximum 5) gives 197,573 cells and 28,961 registers, the figures of
the RTL before it, and the two netlists differ only in the names of the
three select flops of each unit. With the bank gates as well it gives
197,153 cells, the same registers and 30 bank gates.

2 Bank selection
================

``make enable-duty`` (scripts/enable_duty.py with the monitor
scripts/enable_duty_tb.sv) runs the testbench's workload and idle runs on
the RTL under the simulator. It counts, for each bank, the cycles with the
load enable high and the edges of the bank's gated clock, both against
every clk_core cycle of the run. It also counts the flops behind each gate
of the synthesized netlist. The workload run lasts 225,489 cycles and the
idle run 5,992, in which the coarse gates let 23 edges through.

The table gives the duty of each bank (load enable / gate enable) and the
choice made. A bank was gated when it has at least 16 flops, its duty on
the workload is below 50%, and its gate enable comes from registers through
a short decode.

==========  =============  ======  ===============  =========  ==================================  ============================================
Bank        Unit           Flops   Workload         Idle       Gate                                Choice
==========  =============  ======  ===============  =========  ==================================  ============================================
operands    cmac, each     802     1.66% / 1.66%    0 / 0      ``u_cmac[i].u_bank_cg_operands``    gated, enable ``offer`` (set valid, unit
                                                                                                   next), because ``load`` waits on
                                                                                                   the equalizer's ready
taps        cmac, each     320     16.61% / 16.61%  0 / 0      ``u_cmac[i].u_bank_cg_taps``        gated, enable ``wb_valid``, a register
tap rows    cmac, a row    32      1.66% / 1.66%    0 / 0      ``u_bank_cg_taps[t]``, 10 a unit    not kept, see section 3
tap_w       solver         320     4.98% / 4.98%    0 / 0      ``u_solver.u_bank_cg_tap_w``        gated, enable a unit result ready or a
                                                                                                   P = 0 carrier, because the load waits
                                                                                                   on the equalizer's ready
fetch_a     solver         64      4.98% / 4.98%    0 / 0      ``u_solver.u_bank_cg_fetch_a``      gated, fetch state and read valid
fetch_b     solver         64      2.49% / 2.49%    0 / 0      ``u_solver.u_bank_cg_fetch_b``      gated, fetch state and read valid
history     solver_setup   2,428   4.99% / 4.99%    0 / 0      ``u_setup.u_bank_cg_history``       gated, ``shift_now`` (step end)
st1         tracker, each  46      4.98% / 4.98%    0 / 0      ``u_tracker_*.u_bank_cg_st1``       gated, ``take``
hold        tracker, each  32      0.42% / 0.42%    0 / 0      ``u_tracker_*.u_bank_cg_hold``      gated, stage 1 valid and pilot
late        tracker, each  76      0.00% / 4.98%    0 / 0      ``u_tracker_*.u_bank_cg_late``      gated, enable ``st5_valid``, because
                                                                                                   ``defer`` waits on the read decode and
                                                                                                   the context
==========  =============  ======  ===============  =========  ==================================  ============================================

The flop counts are those of the synthesized netlist (u_cmac[2] keeps 801
operand flops). In all, 6,549 of the 15,757 flops sit behind the 16 bank
gates. The history bank is the older slots of the setup's position window
in solver_setup.sv, which move only at the end of a 16-cycle step. The
``late`` bank never loads in the workload run, but loads in eight of the
other ten runs (296 times in crc_injection, 200 in link_reset), and its
gate opens with every write of stage 5.

Each bank keeps its load enable, so with test_mode = 1, which holds every
gate open, the function is unchanged. Every gate goes through
cell_clock_gate with test_mode as its test enable, and test_mode is now a
port of solver, solver_setup, cmac and tracker. An assertion in cmac
checks that the operand gate is open at every load.

3 Failed first attempt
======================

The first version gated each tap row on its own (30 gates) and wrote the
older slots of the setup window from a second process on the gated clock,
with the newest slots on the unit clock. The bench passed, but the mutants
check fell to 25 of 30. Its read of the RTL took ``taps_q`` and the window
arrays for memories with several write clocks, which it cannot map, so no
survivor could be tried for equivalence:

.. code-block:: text

   note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
   note: survivor 20 (all): rtl/cell_clock_gate.sv:13: u_solver.u_cmac[0].u_bank_cg_operands.test_en stuck at 1 at pin SCE of u_solver.u_cmac[0].u_bank_cg_taps[4].u_cell
   Line 439517: Cannot find the model for subcircuit $mem_v2.

The taps now have one gate a unit, and the window arrays are packed
arrays, which no tool takes for a memory. Their signed E and F terms are
read with ``$signed``, since a slot of a packed array is unsigned.

4 Timing of the gate enables
============================

A gate is clocked ahead of its flops, so its enable must arrive early. The
gate enables of the synthesized netlist were timed with OpenSTA at the slow
corner with the func constraints, ideal clocks and no wire load. The table
compares the worst slack at the gates' GATE pins with that at the D pins of
flops whose load enables were not used as gate enables.

==============================================  ============
Pin                                             Slack (ns)
==============================================  ============
GATE of ``u_solver.u_setup.u_bank_cg_history``  7.07
GATE of ``u_solver.u_bank_cg_fetch_a``          7.35
GATE of ``u_tracker_b.u_bank_cg_st1``           7.36
GATE of the 13 other bank gates                 7.51 to 8.50
D of ``u_tracker_a.late_data``                  4.84
D of ``u_solver.tap_w_q``                       4.99
D of ``u_solver.u_cmac[0].diag_q``              5.43
==============================================  ============

5 Results
=========

The table gives the synthesis figures (``make synth cells
SYNTH_THREADS=4``, FLOW-040 and scripts/cell_count.py) of release 1.1.1,
after section 1 and after both changes.

=====================================  ===========  ==========  ==========
Figure                                 1.1.1        One tap     Bank
                                                    set         gates
=====================================  ===========  ==========  ==========
Cells                                  113,569      108,993     109,723
Registers                              16,726       15,757      15,757
Cells per CMAC unit                    11,318       9,781       9,867
Clock gate cells                       8            8           24
Standard-cell area (um2)               1,704,494    1,627,096   1,634,480
=====================================  ===========  ==========  ==========

The bank gates add 16 cells. The other 714 cells of the last step are
buffers and mapping spread over every unit, those without gates too
(u_eq +110, u_cfg +113).

The function checks below ran on the final RTL. ``make equivalence`` proves
the synthesized netlist, which holds all 16 bank gates, equal to the RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), [...] boxes, compared at their pins alone: 12
   wall 25.98 s, peak 1515604 kB

The table gives the sign-off function checks, before on a clean export of
the release 1.1.1 sources and after on this RTL.

===============================  =========================  =========================
Check                            Before                     After
===============================  =========================  =========================
Bench, 12 runs                   pass                       pass
symbol_cycles, latency_cycles    56,096, 56,370             56,096, 56,370
Coverage, lines                  98.205% (2,079 of 2,117)   98.207% (2,081 of 2,119)
Coverage, branches               97.418% (981 of 1,007)     97.418% (981 of 1,007)
Mutants, all                     27 of 30                   26 of 30, 2 proved
                                                            equivalent, 1 set aside
Mutants, control                 19 of 20                   20 of 20
===============================  =========================  =========================

The commands were ``signoff run signoff/icic.toml --only
lock,design,bench,coverage -j 4 --out build/signoff/rtl`` and ``signoff run
signoff/icic.toml --only mutants -j 4 --out build/signoff/mutants`` (274 s).
The survivors are listed as the check printed them:

.. code-block:: text

   note: survivor 8 (all): rtl/out_port.sv:185: u_out.eligible[4] stuck at 1 in 'eligible[i] & ~found', in the logic of u_out.pick
   note: survivor 10 (all): rtl/cfg_regs.sv:234: u_cfg.ctx_q is never reset
   note: survivor 12 (all): rtl/window_filter.sv:84: 'rounded > 17'sd32767' stuck at 0 as the condition of 'y_next = 16'sh7fff;', in the logic of u_window_a.u_filter_re.y_next
   note: survivor 32 (all): rtl/window.sv:126: u_tracker_b.prog_pos[4] inverted in 'trk_pos != '0', in the logic of u_window_b.tracker_ready (Yosys's $reduce_bool, pin A, bit 4 of 13)

Mutants 8, 10 and 12 are those of run mutant_proofs_2. Control survivor 96
(the write-back buffer select) has no site any more, and its proofs were
removed from formal/formal.mk. Mutant 32 comes from the draws that
replaced mutants 21 (set aside), 25 and 31 (proved equivalent). It lies in
window.sv, which this run does not change, and has no proof or test yet. ``make -j4 mutant-proofs`` gives every expected verdict (211 s).
Its tracker tasks now read formal/cell_clock_gate_open.sv, a gate held
open, in place of the latch cell. ``make reset-check`` passes.

6 Not checked
=============

* Power was not measured, since that needs a routed layout. Idle power
  should not change, because every bank gate sits behind a coarse gate
  that is closed in idle. Full-load power falls, so the idle share of
  9.6% rises. It would exceed the 15% limit only if full load fell below
  54.9 mW (8.228 mW / 0.15).
* The layout, the clock tree with the 16 bank gates, gate-level
  simulation and the rest of sign-off were not run.
* The gate enable slacks of section 4 have no wire or clock tree delay.
* The duty figures come from the bench's own runs at NUM_MACS = 3.
* Mutant 32 survives without a proof or test.
