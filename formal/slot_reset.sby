# ============================================================================
# slot_reset.sby
# Slot reset mutant, register map and tracker proof tasks
# ============================================================================

[tasks]
cfg_proof cfg
cfg_unmasked cfg
tracker_a tracker
tracker_b tracker
tracker_a_unordered tracker

[options]
mode prove
timeout 1800
cfg_unmasked: expect fail
tracker_a_unordered: expect fail

[engines]
cfg: abc pdr
tracker: abc scorr -F 6; pdr

[script]
cfg: read_slang --top cfg_regs -f block_width.f --ignore-assertions icic_pkg.sv cfg_regs.sv
cfg: rename cfg_regs cfg_regs_mutant
cfg: cd cfg_regs_mutant
cfg: connect -port $driver$ctx_q[2].win_ovr_en ALOAD 1'1
cfg: cd ..
cfg: read_slang --top cfg_regs -f block_width.f --ignore-assertions icic_pkg.sv cfg_regs.sv
cfg_proof: read_slang --top slot_reset_cfg_miter icic_pkg.sv slot_reset_cfg_miter.sv
cfg_unmasked: read_slang --top slot_reset_cfg_miter -G MASKED=0 icic_pkg.sv slot_reset_cfg_miter.sv
cfg: prep -top slot_reset_cfg_miter
tracker_a: read_slang --top tracker -G EXT_HIST=0 --ignore-assertions icic_pkg.sv cell_clock_gate_open.sv tracker.sv tracker_update.sv
tracker_a_unordered: read_slang --top tracker -G EXT_HIST=0 --ignore-assertions icic_pkg.sv cell_clock_gate_open.sv tracker.sv tracker_update.sv
tracker_b: read_slang --top tracker -G EXT_HIST=1 --ignore-assertions icic_pkg.sv cell_clock_gate_open.sv tracker.sv tracker_update.sv
tracker_a: read_slang --top slot_reset_tracker_miter icic_pkg.sv slot_reset_tracker_miter.sv
tracker_b: read_slang --top slot_reset_tracker_miter icic_pkg.sv slot_reset_tracker_miter.sv
tracker_a_unordered: read_slang --top slot_reset_tracker_miter -G ORDERED=0 icic_pkg.sv slot_reset_tracker_miter.sv
tracker: prep -top slot_reset_tracker_miter

# both copies start from zeros, as sign-off's own proofs do
memory_map
setundef -zero -init

[files]
$FORMAL_RTL/icic_pkg.sv
cfg: $FORMAL_RTL/cfg_regs.sv
cfg: block_width.f build/formal/block_width.f
cfg: formal/slot_reset_cfg_miter.sv
tracker: formal/cell_clock_gate_open.sv
tracker: $FORMAL_RTL/tracker.sv
tracker: $FORMAL_RTL/tracker_update.sv
tracker: formal/slot_reset_tracker_miter.sv
