# ============================================================================
# metal_eco_final.tcl
# Rule check and netlist of a metal-only ECO
# ============================================================================

foreach lef $::env(METAL_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_DEF)
set_thread_count $::env(METAL_ECO_THREADS)

drt::check_drc -output_file $::env(METAL_ECO_DRC)

# Antenna rules on the whole layout: the change's long wires can break them
# where the wire ends at a gate, and the stage may add no diode
set antenna_nets [check_antennas -report_file $::env(METAL_ECO_ANTENNA)]
puts "Metal ECO antennas: $antenna_nets nets break a rule"
write_verilog $::env(METAL_ECO_VERILOG)

if { [info exists ::env(METAL_ECO_DB)] } {
  write_db $::env(METAL_ECO_DB)
}
