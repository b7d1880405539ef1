# ============================================================================
# metal_eco_final.tcl
# Rule check and netlist of a metal-only ECO
# ============================================================================

foreach lef $::env(METAL_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_DEF)
set_thread_count $::env(METAL_ECO_THREADS)

detailed_route -check_only -output_drc $::env(METAL_ECO_DRC)
write_verilog $::env(METAL_ECO_VERILOG)

if { [info exists ::env(METAL_ECO_DB)] } {
  write_db $::env(METAL_ECO_DB)
}
