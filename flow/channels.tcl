# ============================================================================
# channels.tcl
# Pin channels between the SRAM macros
# ============================================================================

# A pin channel is the open core in front of a macro's pin edge, as wide as
# the macro and as deep as the space up to the next macro or the core edge.
# Two macros whose pin edges face each other share one. Open core deeper
# than a macro's height is no channel. Boxes are in database units.
proc pin_channels { } {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }

  set channels {}
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$inst getOrient] == "MX" } {
      set y0 [$box yMax]
      set y1 [$core yMax]
    } else {
      set y0 [$core yMin]
      set y1 [$box yMin]
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { $other == $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax] } {
        continue
      }
      if { [$inst getOrient] == "MX" && [$other_box yMin] >= [$box yMax] } {
        set y1 [expr { min($y1, [$other_box yMin]) }]
      } elseif { [$inst getOrient] != "MX" && [$other_box yMax] <= [$box yMin] } {
        set y0 [expr { max($y0, [$other_box yMax]) }]
      }
    }
    set channel [list [$box xMin] $y0 [$box xMax] $y1]
    if { $y1 - $y0 >= [$box dy] } {
      continue
    }
    if { [lsearch -exact $channels $channel] < 0 } {
      lappend channels $channel
    }
  }
  return $channels
}
