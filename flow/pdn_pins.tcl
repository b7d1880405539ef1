# ============================================================================
# pdn_pins.tcl
# Supply pins at both ends of the TopMetal2 straps
# ============================================================================

# The grid makes each TopMetal2 strap a pin along its whole length, which
# would let an IR analysis feed it everywhere. The block is fed at its west
# and east edges only, so each pin keeps the last 10 um of its strap at
# either edge.
set block [ord::get_db_block]
set die   [$block getDieArea]
set reach [expr { round(10.0 * [$block getDbUnitsPerMicron]) }]

foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set ends {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax] } {
        set layer [$box getTechLayer]
        lappend ends [list $layer [$box xMin] [$box yMin] [expr { [$box xMin] + $reach }] [$box yMax]]
        lappend ends [list $layer [expr { [$box xMax] - $reach }] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach end $ends {
    odb::dbBox_create $bpin {*}$end
  }
  $bpin setPlacementStatus FIRM
  puts "Supply pins: $name on [llength $ends] strap ends"
}
