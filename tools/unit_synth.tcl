# ============================================================================
# unit_synth.tcl
# One unit to cells for an equivalence job
# ============================================================================

read_liberty $::env(LIB)

set_thread_count $::env(THREADS)

# Registers keep their names and polarity, as in the block's synthesis, so
# that the job can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
foreach value $::env(PARAMETERS) {
    lappend parameters -parameter $value
}

read_rtl -top $::env(UNIT) {*}$parameters -ignore_assertions {*}$::env(SOURCES)

synthesize -provable

write_netlist $::env(OUT)
