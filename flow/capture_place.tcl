# ============================================================================
# capture_place.tcl
# SRAM read capture registers beside the macro pins
# ============================================================================

# A 1024x64 macro's read data leaves it up to 7.44 ns after the clock at
# the slow corner, so the registers that capture it stand just outside the
# pin keep-out, each under its own output pin. They are fixed before global
# placement, which would otherwise pull them towards their loads, in places
# to the far side of the macro.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_w [expr { round(0.48 * $dbu) }]
set row_h  [expr { round(3.78 * $dbu) }]
set halo_pins [expr { round($::env(MACRO_HALO_PINS) * $dbu) }]

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm CLK] != "NULL" && [$master findMTerm Q] != "NULL" }]
}

# Orientation of the row that starts at this height
proc row_orient { y } {
  foreach row [[ord::get_db_block] getRows] {
    if { [lindex [$row getOrigin] 1] == $y } {
      return [$row getOrient]
    }
  }
  utl::error FLW 851 "No row starts at $y database units."
}

set fixed 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }

  # Output pins that drive a register's D directly, by pin position
  set captures {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [$load isInputSignal] && [[$load getMTerm] getName] == "D" && [is_register $inst] } {
        set box [$iterm getBBox]
        lappend captures [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $inst]
      }
    }
  }
  if { [llength $captures] == 0 } {
    continue
  }

  # Two rows outside the pin keep-out, nearest first
  set box [$macro getBBox]
  if { [$macro getOrient] == "R0" } {
    set edge [expr { [$box yMin] - $halo_pins }]
    set first [expr { [$core yMin] + (($edge - [$core yMin]) / $row_h - 1) * $row_h }]
    set rows [list $first [expr { $first - $row_h }]]
  } else {
    set edge [expr { [$box yMax] + $halo_pins }]
    set first [expr { [$core yMin] + (($edge - [$core yMin] + $row_h - 1) / $row_h) * $row_h }]
    set rows [list $first [expr { $first + $row_h }]]
  }

  # Alternate rows in pin order, each register under its pin or just past
  # the one before it in its row
  set row_end [list [$core xMin] [$core xMin]]
  set index 0
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture pin_x inst
    set row [expr { $index % 2 }]
    set width [[$inst getMaster] getWidth]
    set x [expr { $pin_x - $width / 2 }]
    set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w }]
    set x [expr { min(max($x, [lindex $row_end $row]), [$core xMax] - $width) }]
    set y [lindex $rows $row]
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset row_end $row [expr { $x + $width }]
    incr index
    incr fixed
  }
  puts [format "Capture registers of %-22s %2d in two rows at %.2f um" [$macro getName] $index [expr { [lindex $rows 0] / double($dbu) }]]
}
puts "Capture registers: $fixed fixed beside their macros"
