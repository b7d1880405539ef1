# ============================================================================
# capture_place.tcl
# SRAM capture and port registers beside the macro pins
# ============================================================================

# A 1024x64 macro's read data leaves it up to 7.44 ns after the clock at
# the slow corner, so the registers that capture it stand just outside the
# pin keep-out, each under its own output pin. They are fixed before global
# placement, which would otherwise pull them towards their loads, in places
# to the far side of the macro.
set block [ord::get_db_block]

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

# Registers in pin order over two rows, each under its pin or just past the
# one before it in its row. Rows count outward from the pin keep-out.
proc place_rows { macro registers first_row } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set site_w [expr { round(0.48 * $dbu) }]
  set row_h  [expr { round(3.78 * $dbu) }]
  set halo_pins [expr { round($::env(MACRO_HALO_PINS) * $dbu) }]

  set box [$macro getBBox]
  if { [$macro getOrient] == "R0" } {
    set edge [expr { [$box yMin] - $halo_pins }]
    set first [expr { [$core yMin] + (($edge - [$core yMin]) / $row_h - 1 - $first_row) * $row_h }]
    set rows [list $first [expr { $first - $row_h }]]
  } else {
    set edge [expr { [$box yMax] + $halo_pins }]
    set first [expr { [$core yMin] + (($edge - [$core yMin] + $row_h - 1) / $row_h + $first_row) * $row_h }]
    set rows [list $first [expr { $first + $row_h }]]
  }

  set row_end [list [$core xMin] [$core xMin]]
  set index 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x inst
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
  }
  return [expr { [lindex $rows 0] / double($dbu) }]
}

proc pin_x { iterm } {
  set box [$iterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

# The read capture registers take the two rows next to the keep-out. The
# port registers that launch a macro's inputs, where a register drives an
# input pin and nothing else, take the two rows behind them, because the
# macro's early clock leaves their paths more time.
set fixed 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }

  set captures {}
  set launches {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { [$load isInputSignal] && [[$load getMTerm] getName] == "D" && [is_register $inst] } {
          lappend captures [list [pin_x $iterm] $inst]
        }
      }
    } elseif { [$iterm isInputSignal] && [llength [$net getITerms]] == 2 } {
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if { [$driver isOutputSignal] && [[$driver getMTerm] getName] == "Q" && [is_register $inst] } {
          lappend launches [list [pin_x $iterm] $inst]
        }
      }
    }
  }

  if { [llength $captures] > 0 } {
    set y [place_rows $macro $captures 0]
    incr fixed [llength $captures]
    puts [format "Capture registers of %-22s %3d in two rows at %.2f um" [$macro getName] [llength $captures] $y]
  }
  if { [llength $launches] > 0 } {
    set y [place_rows $macro $launches 2]
    incr fixed [llength $launches]
    puts [format "Port registers of %-25s %3d in two rows at %.2f um" [$macro getName] [llength $launches] $y]
  }
}
puts "Capture and port registers: $fixed fixed beside their macros"
