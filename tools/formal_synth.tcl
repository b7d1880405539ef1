# ============================================================================
# formal_synth.tcl
# One unit to cells for an equivalence trial
# ============================================================================

read_liberty $::env(LIB)

set_thread_count 2

set_register_policy keep
set_keep_registers

read_rtl -top $::env(UNIT) -ignore_assertions $::env(SOURCE)

synthesize -provable

write_netlist $::env(OUT)
