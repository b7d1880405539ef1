# ============================================================================
# clock_report.tcl
# Clock arrival, macro offset and slack per corner
# ============================================================================

# Arrivals are taken midway between the early and the late edge, as the
# port budgets take them. Every proc writes to the log and to a report.

# Early and late arrival of the rising edge at a register's clock pin,
# counted from the clock edge that causes it
proc clock_edge_arrival { pin scene clock } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if { ![regexp "\\($clock (\[\\^v\])\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> mark early late] } {
    return {}
  }
  if { $mark == "v" } {
    set fall [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    set early [expr { $early - $fall }]
    set late  [expr { $late - $fall }]
  }
  return [list $early $late]
}

proc clock_report_line { file line } {
  puts $line
  puts $file $line
}

# ----------------------------------------------------------------------------
# Register and macro arrivals
# ----------------------------------------------------------------------------
proc report_clock_arrivals { file clock } {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if { [[$inst getMaster] isBlock] } {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }

  foreach scene [sta::scenes] {
    set corner [$scene name]
    set count 0
    set sum 0.0
    set first 1e9
    set last -1e9
    set earliest 1e9
    set latest -1e9
    foreach pin $registers {
      set edges [clock_edge_arrival $pin $corner $clock]
      if { $edges == {} } {
        continue
      }
      lassign $edges early late
      set middle [expr { ($early + $late) / 2 }]
      set sum [expr { $sum + $middle }]
      incr count
      if { $middle < $first } {
        set first $middle
        set first_pin [get_full_name $pin]
      }
      if { $middle > $last } {
        set last $middle
        set last_pin [get_full_name $pin]
      }
      set earliest [expr { min($earliest, $early) }]
      set latest   [expr { max($latest, $late) }]
    }
    if { $count == 0 } {
      continue
    }
    set mean [expr { $sum / $count }]
    clock_report_line $file [format "%-10s %-5s registers %6d  mean %.3f  spread %.3f  earliest %.3f  latest %.3f" \
      $clock $corner $count $mean [expr { $last - $first }] $earliest $latest]
    clock_report_line $file [format "%-10s %-5s   first %.3f %s" $clock $corner $first $first_pin]
    clock_report_line $file [format "%-10s %-5s   last  %.3f %s" $clock $corner $last $last_pin]
    foreach pin $macros {
      set edges [clock_edge_arrival $pin $corner $clock]
      if { $edges == {} } {
        continue
      }
      lassign $edges early late
      set middle [expr { ($early + $late) / 2 }]
      clock_report_line $file [format "%-10s %-5s   macro %-28s %.3f  ahead %.3f" \
        $clock $corner [get_full_name $pin] $middle [expr { $mean - $middle }]]
    }
  }
}

# ----------------------------------------------------------------------------
# Link transmitter launch registers
# ----------------------------------------------------------------------------
# The lane registers launch on the rising and the forwarded-clock register
# on the falling lane clock edge, each counted from its own edge.
proc report_lane_arrivals { file } {
  set pins [get_pins {u_lnk_tx.lane_q*/CLK u_lnk_tx.frame_q*/CLK u_lnk_tx.fwd_q*/CLK}]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach pin $pins {
      set edges [clock_edge_arrival $pin $corner lnk_tx_clk_lane]
      if { $edges == {} } {
        continue
      }
      clock_report_line $file [format "%-10s %-5s   %.3f %.3f %s" lane $corner {*}$edges [get_full_name $pin]]
    }
  }
}

# ----------------------------------------------------------------------------
# Slack per corner
# ----------------------------------------------------------------------------
proc report_corner_slack { file } {
  foreach scene [sta::scenes] {
    set ns 1e-9
    clock_report_line $file [format "slack %-5s setup WNS %7.3f  TNS %9.3f  hold WNS %7.3f  TNS %9.3f" [$scene name] \
      [expr { [sta::worst_slack_scene $scene max] / $ns }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene max] / $ns }] \
      [expr { [sta::worst_slack_scene $scene min] / $ns }] \
      [expr { [sta::total_negative_slack_scene_cmd $scene min] / $ns }]]
  }
}

proc report_clocks_and_slack { stage } {
  set file [open $::env(REPORTS_DIR)/${stage}_clocks.rpt w]
  report_corner_slack $file
  report_clock_arrivals $file clk_core
  report_clock_arrivals $file lnk_rx_clk
  report_lane_arrivals $file
  close $file
}
