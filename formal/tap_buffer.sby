# ============================================================================
# tap_buffer.sby
# Write-back buffer mutant of the CMAC, proof tasks
# ============================================================================

[tasks]
cmac_proof cmac
cmac_two_pass cmac
map_passes map
map_passes_wide map
solver_loads solver
solver_loads_two solver

[options]
~cmac_two_pass: mode prove
cmac_two_pass: mode bmc
cmac_proof: depth 2
cmac_two_pass: depth 20
timeout 1800
cmac_two_pass: expect fail
map_passes_wide: expect fail
solver_loads_two: expect fail

[engines]
cmac_proof: smtbmc z3
cmac_two_pass: smtbmc yices
map: abc pdr
solver: abc pdr

[script]
cmac: read_slang --top tap_buffer_miter --ignore-assertions cmac.sv cmac_mutant.sv tap_buffer_miter.sv
cmac_proof: read_slang --top tap_buffer_check tap_buffer_check.sv
cmac_two_pass: read_slang --top tap_buffer_check -G ONE_PASS=0 -G INVARIANT=0 tap_buffer_check.sv
cmac: prep -top tap_buffer_check
cmac: flatten
cmac: setundef -undriven -anyseq

map_passes: read_slang --top cfg_regs -G NUM_MACS=3 -G PASS_MAX=1 --ignore-assertions icic_pkg.sv cfg_regs.sv
map_passes_wide: read_slang --top cfg_regs -G NUM_MACS=10 -G PASS_MAX=5 --ignore-assertions icic_pkg.sv cfg_regs.sv
map: read_slang --top tap_buffer_map icic_pkg.sv tap_buffer_map.sv
map: prep -top tap_buffer_map

# the solver of release 1.1 uses b_active ahead of its declaration
solver: read_slang --top cmac tap_buffer_unit.sv
solver: read_slang --top solver -G NUM_MACS=3 --ignore-assertions --allow-use-before-declare icic_pkg.sv solver_recip.sv solver_setup.sv solver.sv
solver_loads: read_slang --top tap_buffer_loads icic_pkg.sv tap_buffer_loads.sv
solver_loads_two: read_slang --top tap_buffer_loads -G MAX_PASSES=2 icic_pkg.sv tap_buffer_loads.sv
solver: prep -top tap_buffer_loads
solver: setundef -undriven -anyseq

# Both CMAC copies and the register map start from zeros, then the reset.
# The solver's unreset registers start from any value.
memory_map
~solver: setundef -zero -init

[files]
cmac: $FORMAL_RTL/cmac.sv
cmac: cmac_mutant.sv build/formal/mutants/cmac_buffer_0.sv
cmac: formal/tap_buffer_miter.sv
cmac: formal/tap_buffer_check.sv
map: $FORMAL_RTL/icic_pkg.sv
map: $FORMAL_RTL/cfg_regs.sv
map: formal/tap_buffer_map.sv
solver: $FORMAL_RTL/icic_pkg.sv
solver: $FORMAL_RTL/solver_recip.sv
solver: $FORMAL_RTL/solver_setup.sv
solver: $FORMAL_RTL/solver.sv
solver: formal/tap_buffer_unit.sv
solver: formal/tap_buffer_loads.sv
