# ============================================================================
# metal_eco.tcl
# Router session of a metal-only ECO
# ============================================================================

foreach lef $::env(METAL_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_ECO_HOLD_DEF)

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# The router moves routed neighbours to make way, whatever their wire type
# or dont_touch, so the held DEF carries every other net as a special net
# with its wiring as special wires, which it keeps as they are.
set block [ord::get_db_block]
set eco_nets {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    lappend eco_nets [$net getName]
  }
}
puts "Metal ECO nets: [llength $eco_nets]: $eco_nets"

set channel [open $::env(METAL_ECO_NETS)]
set wanted [split [string trim [read $channel]] "\n"]
close $channel
if { [lsort $eco_nets] != [lsort $wanted] } {
  puts "Metal ECO: regular nets $eco_nets, where the map has $wanted"
  exit 1
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set_thread_count $::env(METAL_ECO_THREADS)
source [file join [file dirname [info script]] global_route.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(METAL_ECO_DRC) -verbose 1

write_def $::env(METAL_ECO_ROUTED_DEF)
