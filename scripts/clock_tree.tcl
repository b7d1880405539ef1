# ============================================================================
# clock_tree.tcl
# Buffers, levels and wire of each clock tree
# ============================================================================

# CHECK_DB names the routed database and CHECK_REPORT the report. Each
# tree is walked as in func mode, from its source net through buffers,
# inverters, clock gates and the functional input of the test clock muxes,
# down to register, latch and macro clock pins and the forwarded-clock
# port. The lane clock's tree starts at its divider.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(CHECK_REPORT) w]

proc report_line { file line } {
  puts $line
  puts $file $line
}

proc is_tree_cell { master } {
  return [regexp {_(buf|inv|dlygate)_|gcp_|_mux2_} $master]
}

proc output_of { inst } {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Walk
# ----------------------------------------------------------------------------
# Returns {cells masters sinks deepest wire} of the tree below net, where a
# level is one tree cell and wire is in dbu.
proc walk_tree { net } {
  set cells 0
  set masters {}
  set sinks 0
  set deepest 0
  set wire 0
  set front [list [list $net 0]]
  array set seen {}
  while { [llength $front] > 0 } {
    set next {}
    foreach item $front {
      lassign $item current level
      if { [info exists seen([$current getName])] } {
        continue
      }
      set seen([$current getName]) 1
      if { [$current getWire] != "NULL" } {
        incr wire [[$current getWire] getLength]
      }
      if { [llength [$current getBTerms]] > 0 && $level > 0 } {
        incr sinks
      }
      foreach iterm [$current getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if { [is_tree_cell $master] && $pin in {A CLK A0} } {
          set output [output_of $inst]
          if { $output == "NULL" || [$output getNet] == "NULL" } {
            continue
          }
          incr cells
          dict incr masters $master
          lappend next [list [$output getNet] [expr { $level + 1 }]]
        } elseif { [string match {*CLK} $pin] || [string match {GATE*} $pin] } {
          incr sinks
          set deepest [expr { max($deepest, $level) }]
        }
      }
    }
    set front $next
  }
  return [list $cells $masters $sinks $deepest $wire]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set sources [dict create clk_core [[$block findBTerm clk_core] getNet] lnk_rx_clk [[$block findBTerm lnk_rx_clk] getNet]]
foreach inst [$block getInsts] {
  if { [regexp {^u_lnk_tx[./].*u_cell$} [$inst getName]] && [string match {*_mux2_*} [[$inst getMaster] getName]] } {
    dict set sources lane [[$inst findITerm A0] getNet]
  }
}
if { [dict size $sources] != 3 } {
  error "clock tree: lane clock mux not found"
}

dict for {port net} $sources {
  lassign [walk_tree $net] cells masters sinks deepest wire
  report_line $report [format "tree %-10s %6d cells %6d sinks %3d levels %10.0f um of wire" \
    $port $cells $sinks $deepest [expr { $wire / double($dbu) }]]
  dict for {master count} $masters {
    report_line $report [format "tree %-10s %6d %s" $port $count $master]
  }
}
close $report
