# ============================================================================
# one_pass.sby
# Pass count bound of the map and CMAC loads
# ============================================================================

[tasks]
map_proof map
map_widened map
load_proof load
load_wide load load_trace
load_reach load load_trace

[options]
mode prove
timeout 1800
map_widened: expect fail
load_trace: expect fail
load_trace: mode bmc
load_trace: depth 140

# The bad inputs of the solver fail only after some 110 cycles, which a
# bounded search reaches in a fraction of PDR's time.
[engines]
map: abc pdr
load_proof: abc pdr
load_trace: abc bmc3

[script]
map_proof: read_slang --top cfg_regs -f block_width.f --ignore-assertions icic_pkg.sv cfg_regs.sv
map_widened: read_slang --top cfg_regs -f block_width.f --ignore-assertions icic_pkg.sv cfg_regs_widened.sv
map: read_slang --top one_pass_map -f block_width.f icic_pkg.sv one_pass_map.sv
map: prep -top one_pass_map

load: read_slang --top solver -f block_width.f --ignore-assertions --allow-use-before-declare icic_pkg.sv cell_clock_gate_open.sv cmac.sv solver_recip.sv solver_setup.sv solver.sv
load: expose solver/unit_load solver/set_passes
load_proof: read_slang --top one_pass_load -f block_width.f icic_pkg.sv one_pass_load.sv
load_wide:  read_slang --top one_pass_load -f block_width.f -G MAP_PASS_MAX=icic_pkg::pass_max(10) icic_pkg.sv one_pass_load.sv
load_reach: read_slang --top one_pass_load -f block_width.f -D ONE_PASS_REACH icic_pkg.sv one_pass_load.sv
load: prep -top one_pass_load

# Registers without a reset (set_passes among them) keep a free start
# value, so no setundef here, unlike the mutant miters.
memory_map

[files]
$FORMAL_RTL/icic_pkg.sv
block_width.f build/formal/block_width.f
map_proof: $FORMAL_RTL/cfg_regs.sv
map_widened: cfg_regs_widened.sv build/formal/mutants/cfg_regs_widened.sv
map: formal/one_pass_map.sv
load: formal/cell_clock_gate_open.sv
load: $FORMAL_RTL/cmac.sv
load: $FORMAL_RTL/solver_recip.sv
load: $FORMAL_RTL/solver_setup.sv
load: $FORMAL_RTL/solver.sv
load: formal/one_pass_load.sv
