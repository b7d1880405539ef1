# ============================================================================
# floorplan.tcl
# Routing layers and floorplan report
# ============================================================================

# Signals and clocks stay on Metal2 to Metal5, the supply grid above them
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# Floorplan report
set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_mm2 [expr { [$die dx] * [$die dy] / $dbu / $dbu * 1e-6 }]
puts [format "Floorplan die  %.2f x %.2f um, %.3f mm2" [expr { [$die dx] / $dbu }] [expr { [$die dy] / $dbu }] $die_mm2]
puts [format "Floorplan core %.2f %.2f %.2f %.2f um" \
  [expr { [$core xMin] / $dbu }] [expr { [$core yMin] / $dbu }] [expr { [$core xMax] / $dbu }] [expr { [$core yMax] / $dbu }]]
if { $die_mm2 >= 7.0 } {
  utl::error FLW 801 "Die area $die_mm2 mm2 is not below 7 mm2."
}
