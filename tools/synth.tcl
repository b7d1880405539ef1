# ============================================================================
# synth.tcl
# Block synthesis at the slow corner
# ============================================================================

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first because the first Liberty sets the units.
read_liberty $::env(LIB_SLOW)
foreach macro_lib $::env(MACRO_LIBS_SLOW) {
    read_liberty $macro_lib
}

read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF) {*}$::env(MACRO_LEFS)

# Scan flops, clock gates and the test clock mux are placed by the RTL and by
# scan insertion alone. The bus holder and the second-size reset flop are
# barred as in the kit's stock flow.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_mux2_1
              sg13g2_sighold sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Settings, before the design is linked
# ----------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)

# Sign-off compares the layout with the RTL register by register, so every
# register keeps its name and polarity, and constant or equal ones stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The array width is the RTL's own unless a trial names another.
set parameters {}
if {[info exists ::env(NUM_MACS)] && $::env(NUM_MACS) ne ""} {
    lappend parameters -parameter NUM_MACS=$::env(NUM_MACS)
}

read_rtl -top $::env(TOP) {*}$parameters -ignore_assertions {*}$::env(RTL_FILES)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

# Synthesis takes clocks as ideal, so the forwarded clock lacks the delay of
# its toggle register and the lane window reads as missed. Each lane is one
# register at its port with nothing to build, so the window is left to
# layout, where both clocks are propagated.
set_false_path -to [get_ports {lnk_tx_d* lnk_tx_frame}]

# An instantiated clock gate whose enable turns out constant would be
# removed, so the placed gates and muxes are held as written.
set placed_cells [get_cells -hierarchical \
    -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1"]
set_dont_touch $placed_cells

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Rewrites that the equivalence checker cannot prove unaided are left out,
# so that the full-size proof ends in under a minute instead of running out
# of its hour.
synthesize -provable -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                             > $out_dir/results.txt
report_estimate -path_count 4              > $out_dir/estimate.txt
report_checks -path_count 20               > $out_dir/paths.txt
report_checks -path_count 5000 -format end > $out_dir/endpoints.txt
report_cell_usage                          > $out_dir/cell_usage.txt
report_check_types                         > $out_dir/design_rules.txt

write_netlist $out_dir/icic_synth.v
write_reference -findings $out_dir/ref_findings.txt $out_dir/ref.v
