# ============================================================================
# link_skew.tcl
# Per-lane link skew at one corner
# ============================================================================

proc fail { message } {
  puts "link skew: FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Windows in ns
# ----------------------------------------------------------------------------
set rx_window 1.2
set tx_delay  9.259
set tx_window 1.0

set rx_clock_port lnk_rx_clk
set tx_clock_port lnk_tx_clk
set receive_lanes  {lnk_rx_d[0] lnk_rx_d[1] lnk_rx_d[2] lnk_rx_d[3] lnk_rx_d[4] lnk_rx_d[5] lnk_rx_d[6] lnk_rx_d[7] lnk_rx_frame}
set transmit_lanes {lnk_tx_d[0] lnk_tx_d[1] lnk_tx_d[2] lnk_tx_d[3] lnk_tx_d[4] lnk_tx_d[5] lnk_tx_d[6] lnk_tx_d[7] lnk_tx_frame}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# CHECK_DB is the routed database, CHECK_CORNER slow or fast and CHECK_SPEF
# that corner's extraction. CHECK_SDC replaces the functional constraints,
# and CHECK_REPORT names a report that this corner's table is added to.
foreach name {CHECK_DB CHECK_CORNER CHECK_SPEF FLOW_HOME PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]
set db_file $::env(CHECK_DB)
set corner  $::env(CHECK_CORNER)
set spef    $::env(CHECK_SPEF)
set sdc     $project/constraints/icic_func.sdc
if { [info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" } {
  set sdc $::env(CHECK_SDC)
}

# The SRAM views of the fast corner are the kit's -55 C ones.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C "max RC" "1.08 V, 125 C"}
  fast {fast_1p32V_m40C fast_1p32V_m55C "min RC" "1.32 V, -40 C"}
}
if { ![dict exists $corners $corner] } {
  fail "corner '$corner' is neither slow nor fast"
}
lassign [dict get $corners $corner] cell_corner macro_corner rc_name conditions

set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
foreach file [concat $libs [list $db_file $sdc $spef]] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
foreach lib $libs {
  read_liberty $lib
}
read_db $db_file
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
puts "link skew: [file tail $db_file] at the $corner corner, parasitics [file tail $spef]"

proc ns { seconds } {
  if { ![string is double -strict $seconds] } {
    fail "the timer gave '$seconds' where a time was expected"
  }
  return [expr { $seconds * 1e9 }]
}

proc port_of { name } {
  set port [get_ports -quiet $name]
  if { [llength $port] != 1 } {
    fail "no port $name"
  }
  if { ![sta::parasitics_annotated [sta::get_port_pin $port] [sta::cmd_scene]] } {
    fail "$name has no parasitics, so the SPEF does not belong to this layout"
  }
  return $port
}

# The clock that the constraints put on a port
proc clock_of { name } {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_full_name $source] eq $name } {
        return $clock
      }
    }
  }
  fail "no clock is defined on $name"
}

proc edge_name { clock_edge } {
  return [expr { [sta::ClockEdge_transition $clock_edge] eq "^" ? "rise" : "fall" }]
}

proc range { low high } {
  return [format "%6.3f to %6.3f" $low $high]
}

# ----------------------------------------------------------------------------
# Receive lanes: pin to capture flop against the clock at that flop
# ----------------------------------------------------------------------------
# The capture flops are the registers that the lane's paths end at, found
# from the port. Data and clock share no cell, so the early data is taken
# against the late clock (hold paths) and the late data against the early
# clock (setup paths). Both count from their own pin.
port_of $rx_clock_port
set rx_clock [clock_of $rx_clock_port]

foreach lane $receive_lanes {
  set port [port_of $lane]
  array unset capture
  set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 16]
  if { [llength $ends] == 0 } {
    fail "$lane reaches no register"
  }
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set clock_pin [get_property $end endpoint_clock_pin]
    if { $clock_pin eq "" } {
      fail "$lane reaches $endpoint, which is no register"
    }
    set clock [get_property $end endpoint_clock]
    if { $clock ne $rx_clock } {
      fail "$lane reaches $endpoint on [get_name $clock], not on [get_name $rx_clock]"
    }
    set points [get_property $end points]
    if { [get_full_name [get_property [lindex $points 0] pin]] ne $lane } {
      fail "a path from $lane starts at [get_full_name [get_property [lindex $points 0] pin]]"
    }
    set data [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] }]

    set clock_path [$end target_clk_path]
    set clock_root [$clock_path start_path]
    if { $clock_root eq "NULL" || $clock_root eq "" } {
      fail "no clock path to $endpoint"
    }
    if { [get_full_name [$clock_root pin]] ne $rx_clock_port } {
      fail "the clock of $endpoint comes from [get_full_name [$clock_root pin]], not from $rx_clock_port"
    }
    set insertion [expr { [ns [$clock_path arrival]] - [ns [$clock_root arrival]] }]

    set flop [get_full_name [get_property $clock_pin instance]]
    set edge [edge_name [$end target_clk_edge]]
    if { [info exists capture($flop,edge)] && $capture($flop,edge) ne $edge } {
      fail "$flop captures $lane on both edges of $rx_clock_port"
    }
    set capture($flop,edge) $edge
    if { [$end min_max] eq "min" } {
      lappend capture($flop,data_min) $data
      lappend capture($flop,clock_late) $insertion
    } else {
      lappend capture($flop,data_max) $data
      lappend capture($flop,clock_early) $insertion
    }
  }

  foreach edge {rise fall} {
    set flops {}
    foreach key [lsort [array names capture *,edge]] {
      if { $capture($key) eq $edge } {
        lappend flops [lindex [split $key ,] 0]
      }
    }
    if { [llength $flops] == 0 } {
      fail "$lane has no capture flop on the $edge edge of $rx_clock_port"
    }
    set values {}
    foreach flop $flops {
      foreach list {data_min data_max clock_late clock_early} {
        if { ![info exists capture($flop,$list)] } {
          fail "no [string map {_ { }} $list] path from $lane to $flop"
        }
      }
      set data_min    [tcl::mathfunc::min {*}$capture($flop,data_min)]
      set data_max    [tcl::mathfunc::max {*}$capture($flop,data_max)]
      set clock_early [tcl::mathfunc::min {*}$capture($flop,clock_early)]
      set clock_late  [tcl::mathfunc::max {*}$capture($flop,clock_late)]
      set skew_low    [expr { $data_min - $clock_late }]
      set skew_high   [expr { $data_max - $clock_early }]
      puts [format "rx %-12s %s %-36s data %s, clock %s, skew %s ns" $lane $edge $flop \
        [range $data_min $data_max] [range $clock_early $clock_late] [range $skew_low $skew_high]]
      lappend values [list $data_min $data_max $clock_early $clock_late $skew_low $skew_high]
    }
    foreach name {data_min clock_early skew_low} column {0 2 4} {
      set result($lane,$edge,$name) [tcl::mathfunc::min {*}[lmap value $values { lindex $value $column }]]
    }
    foreach name {data_max clock_late skew_high} column {1 3 5} {
      set result($lane,$edge,$name) [tcl::mathfunc::max {*}[lmap value $values { lindex $value $column }]]
    }
  }
  set result($lane,limits) [list [expr { -$rx_window }] $rx_window]
}

# ----------------------------------------------------------------------------
# Transmit lanes: change after each forwarded clock edge
# ----------------------------------------------------------------------------
# Lanes and forwarded clock both count from the clk_core edge ahead of them.
# The late lane is taken against the early forwarded edge and the other way
# round, less the pessimism of their shared clock path that the timer
# removes. A lane launched at lane clock edge L changes L - E after the
# forwarded edge E before it, plus the lane delay less the clock's.
port_of $tx_clock_port
set tx_clock [clock_of $tx_clock_port]
if { ![get_property $tx_clock is_generated] } {
  fail "$tx_clock_port carries no forwarded clock"
}
lassign [$tx_clock waveform] tx_edge(rise) tx_edge(fall)
set tx_edge(rise) [ns $tx_edge(rise)]
set tx_edge(fall) [ns $tx_edge(fall)]

# Registers of each clock edge, looked up once
proc launch_flops { clock edge } {
  global flops_of
  set key "[get_name $clock],$edge"
  if { ![info exists flops_of($key)] } {
    set flops_of($key) [lmap cell [all_registers -${edge}_clock $clock -edge_triggered] { get_full_name $cell }]
  }
  return $flops_of($key)
}

foreach lane $transmit_lanes {
  set port [port_of $lane]
  array unset lane_data
  unset -nocomplain launch_key
  set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 16]
  if { [llength $ends] == 0 } {
    fail "no register drives $lane"
  }
  foreach end $ends {
    set clock [get_property $end endpoint_clock]
    if { $clock ne $tx_clock } {
      fail "$lane is constrained against [get_name $clock], not against $tx_clock_port"
    }

    # Launch edges of the lane's clock
    set launch_clock [get_property $end startpoint_clock]
    if { $launch_clock eq "" || $launch_clock eq "NULL" } {
      fail "$lane is driven by no clocked register"
    }
    set launch_flop [get_full_name [get_property [get_property $end startpoint] instance]]
    set launch_time ""
    foreach edge {rise fall} time [$launch_clock waveform] {
      if { [lsearch -exact [launch_flops $launch_clock $edge] $launch_flop] >= 0 } {
        set launch_time [ns $time]
      }
    }
    if { $launch_time eq "" } {
      fail "$launch_flop, which drives $lane, is no edge-triggered register of [get_name $launch_clock]"
    }
    if { [info exists launch_key] && $launch_key ne [list $launch_clock $launch_time] } {
      fail "$lane is launched by more than one clock edge"
    }
    set launch_key [list $launch_clock $launch_time]
    set launch_period [get_property $launch_clock period]

    set data [expr { [get_property [lindex [get_property $end points] end] arrival] - $launch_time }]
    set edge [edge_name [$end target_clk_edge]]
    set latency [ns [$end target_clk_delay]]
    set crpr [ns [$end check_crpr]]
    if { [$end min_max] eq "min" } {
      lappend lane_data(data_min) $data
      lappend lane_data($edge,late) [list $latency $crpr]
      set change [expr { [get_property $end arrival] - [ns [$end target_clk_arrival]] - $crpr }]
      lappend lane_data($edge,timer_earliest) $change
    } else {
      lappend lane_data(data_max) $data
      lappend lane_data($edge,early) [list $latency $crpr]
    }
  }

  foreach list {data_min data_max rise,late rise,early fall,late fall,early} {
    if { ![info exists lane_data($list)] } {
      fail "no [string map {, { } _ { }} $list] path to $lane"
    }
  }
  set data_min [tcl::mathfunc::min {*}$lane_data(data_min)]
  set data_max [tcl::mathfunc::max {*}$lane_data(data_max)]

  foreach edge {rise fall} {
    set steps [expr { ceil(($tx_edge($edge) - $launch_time) / $launch_period - 1e-6) }]
    set gap [expr { $launch_time + $steps * $launch_period - $tx_edge($edge) }]
    lassign [lindex [lsort -real -index 0 $lane_data($edge,late)] end] late late_crpr
    lassign [lindex [lsort -real -index 0 $lane_data($edge,early)] 0] early early_crpr
    set earliest [expr { $gap + $data_min - $late - $late_crpr }]
    set latest   [expr { $gap + $data_max - $early - $early_crpr }]

    # The timer's own hold pairing must agree, or the edge was misread
    set timer [tcl::mathfunc::min {*}$lane_data($edge,timer_earliest)]
    if { abs($timer - $earliest) > 0.002 } {
      fail [format "%s after the %s edge: %.3f ns here, %.3f ns by the timer's hold check" $lane $edge $earliest $timer]
    }
    puts [format "tx %-12s after %s edge, lane %s, clock %s, change %s ns" $lane $edge \
      [range $data_min $data_max] [range $early $late] [range $earliest $latest]]
    set result($lane,$edge,data_min)    $data_min
    set result($lane,$edge,data_max)    $data_max
    set result($lane,$edge,clock_early) $early
    set result($lane,$edge,clock_late)  $late
    set result($lane,$edge,skew_low)    $earliest
    set result($lane,$edge,skew_high)   $latest
  }
  set result($lane,limits) [list [expr { $tx_delay - $tx_window }] [expr { $tx_delay + $tx_window }]]
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------
set rule [join [lmap width {13 16 16 16 16 16 16 16 7 6} { string repeat = $width }] "  "]
set row  "%-13s  %16s  %16s  %16s  %16s  %16s  %16s  %16s  %7.3f  %s"
set lines [list $rule \
  [format "%-13s  %-16s  %-16s  %-16s  %-16s  %-16s  %-16s  %-16s  %-7s  %-6s" Lane "Rise path" "Rise clock" \
    "Rise result" "Fall path" "Fall clock" "Fall result" Window Margin Result] $rule]
set lines [lmap line $lines { string trimright $line }]

set misses 0
set worst_margin ""
foreach lane [concat $receive_lanes $transmit_lanes] {
  lassign $result($lane,limits) limit_low limit_high
  set margin ""
  set cells {}
  foreach edge {rise fall} {
    set low  $result($lane,$edge,skew_low)
    set high $result($lane,$edge,skew_high)
    set edge_margin [expr { min($low - $limit_low, $limit_high - $high) }]
    if { $margin eq "" || $edge_margin < $margin } {
      set margin $edge_margin
      set margin_edge $edge
    }
    lappend cells [range $result($lane,$edge,data_min) $result($lane,$edge,data_max)] \
      [range $result($lane,$edge,clock_early) $result($lane,$edge,clock_late)] [range $low $high]
  }
  set verdict [expr { $margin >= 0 ? "met" : "missed" }]
  if { $margin < 0 } {
    incr misses
  }
  if { $worst_margin eq "" || $margin < $worst_margin } {
    set worst_margin $margin
    set worst "$lane ($margin_edge edge)"
  }
  lappend lines [format $row $lane {*}$cells [range $limit_low $limit_high] $margin $verdict]
}
lappend lines $rule

set status [expr { $misses == 0 ? "PASS" : "FAIL" }]
set verdict_line [format "Verdict at the %s corner: %s, worst lane %s, margin %.3f ns." $corner $status $worst $worst_margin]

set title "[string totitle $corner] corner"
set section [list $title [string repeat - [string length $title]] ""]
lappend section \
  "Layout [file tail $db_file] with the parasitics of [file tail $spef] ($rc_name), cells at $conditions." \
  "Times are in ns. A receive lane's path runs from its pin to the D pin of the capture flops of" \
  "each edge of $rx_clock_port, its clock from the $rx_clock_port pin to the same flops, and its result" \
  "is the path less the clock. A transmit lane's path and the clock of $tx_clock_port both run from the" \
  "clk_core edge that launches them to their pins, and its result is the time from each edge of" \
  "$tx_clock_port to the lane's change." "" {*}$lines "" $verdict_line ""
foreach line $section {
  puts $line
}

if { [info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" } {
  set report $::env(CHECK_REPORT)
  set fresh [expr { ![file exists $report] }]
  set handle [open $report a]
  if { $fresh } {
    puts $handle ".. [string repeat = 75]"
    puts $handle ".. [file tail $report]"
    puts $handle ".. Per-lane link skew, written by scripts/link_skew.tcl"
    puts $handle ".. [string repeat = 75]"
    puts $handle ""
    puts $handle [string repeat = 18]
    puts $handle "Link skew per lane"
    puts $handle [string repeat = 18]
    puts $handle ""
  }
  puts $handle [join $section "\n"]
  close $handle
}

if { $misses > 0 } {
  fail "[llength [concat $receive_lanes $transmit_lanes]] lanes, $misses missed at the $corner corner"
}
puts "link skew: PASS at the $corner corner"
exit 0
