# ============================================================================
# reply_pick.sby
# Output port reply pick mutant, proof tasks
# ============================================================================

[tasks]
pick_proof
pick_unordered
pick_entry_0

[options]
pick_proof: mode prove
pick_proof: depth 2
pick_unordered: mode prove
pick_entry_0: mode prove
timeout 1800
pick_unordered: expect fail
pick_entry_0: expect fail

[engines]
pick_proof: smtbmc yices
pick_unordered: abc pdr
pick_entry_0: abc pdr

[script]
pick_proof:     read_slang --top reply_pick_miter -f block_width.f --ignore-assertions icic_pkg.sv ingest.sv cfg_regs.sv out_port.sv out_port_mutant.sv reply_pick_miter.sv
pick_unordered: read_slang --top reply_pick_miter -G ORDERED=0 -f block_width.f --ignore-assertions icic_pkg.sv ingest.sv cfg_regs.sv out_port.sv out_port_mutant.sv reply_pick_miter.sv
pick_entry_0:   read_slang --top reply_pick_miter -f block_width.f --ignore-assertions icic_pkg.sv ingest.sv cfg_regs.sv out_port.sv out_port_mutant.sv reply_pick_miter.sv
pick_proof:     read_slang --top reply_pick_check reply_pick_check.sv
pick_unordered: read_slang --top reply_pick_check -G INVARIANT=0 reply_pick_check.sv
pick_entry_0:   read_slang --top reply_pick_check -G INVARIANT=0 reply_pick_check.sv
prep -top reply_pick_check
flatten
setundef -undriven -anyseq

# zeros at the start, then the reset
memory_map
setundef -zero -init

[files]
$FORMAL_RTL/icic_pkg.sv
$FORMAL_RTL/ingest.sv
$FORMAL_RTL/cfg_regs.sv
$FORMAL_RTL/out_port.sv
formal/reply_pick_miter.sv
formal/reply_pick_check.sv
block_width.f build/formal/block_width.f
pick_proof:     out_port_mutant.sv build/formal/mutants/out_port_eligible_4_1.sv
pick_unordered: out_port_mutant.sv build/formal/mutants/out_port_eligible_4_1.sv
pick_entry_0:   out_port_mutant.sv build/formal/mutants/out_port_eligible_0_0.sv
