# ============================================================================
# window_clamp.sby
# Clamp mutant of the window filter, proof tasks
# ============================================================================

[tasks]
survivor
limit_32766
limit_32765

[options]
mode prove
timeout 1800
depth 6
limit_32765: expect fail

[engines]
smtbmc yices

[script]
read_slang --top window_filter_mutant window_filter_mutant.sv
read_slang --top window_clamp_miter window_filter.sv window_clamp_miter.sv
prep -top window_clamp_miter

[files]
$FORMAL_RTL/window_filter.sv
formal/window_clamp_miter.sv
survivor:    window_filter_mutant.sv build/formal/mutants/window_filter_stuck.sv
limit_32766: window_filter_mutant.sv build/formal/mutants/window_filter_32766.sv
limit_32765: window_filter_mutant.sv build/formal/mutants/window_filter_32765.sv
