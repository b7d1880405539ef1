# ============================================================================
# link_skew.tcl
# Per-lane link skew at one corner
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]

proc fail { message } {
  puts "link skew: FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Windows in ns
# ----------------------------------------------------------------------------
set rx_window  1.2
set tx_delay   9.259
set tx_window  1.0

set receive_lanes {lnk_rx_d[0] lnk_rx_d[1] lnk_rx_d[2] lnk_rx_d[3] lnk_rx_d[4] lnk_rx_d[5] lnk_rx_d[6] lnk_rx_d[7] lnk_rx_frame}
set transmit_lanes {lnk_tx_d[0] lnk_tx_d[1] lnk_tx_d[2] lnk_tx_d[3] lnk_tx_d[4] lnk_tx_d[5] lnk_tx_d[6] lnk_tx_d[7] lnk_tx_frame}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# CHECK_DB names the database and CHECK_CORNER the corner (slow or fast).
# CHECK_SPEF gives parasitics. Without it a routed database is extracted and
# a placed one estimated.
foreach name {CHECK_DB CHECK_CORNER} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
set db_file $::env(CHECK_DB)
set corner  $::env(CHECK_CORNER)
set sdc     [expr { [info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$project/constraints/icic_func.sdc" }]

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
switch $corner {
  slow {
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    foreach macro $macros { lappend libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
  }
  fast {
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
    foreach macro $macros { lappend libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib }
  }
  default {
    fail "corner '$corner' is neither slow nor fast"
  }
}
foreach file [concat $libs [list $db_file $sdc]] {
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
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
  if { ![file readable $::env(CHECK_SPEF)] } {
    fail "cannot read $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif { [$clock_net getWire] ne "NULL" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  file mkdir $project/build/checks
  set spef $project/build/checks/[file rootname [file tail $db_file]].link.$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "link skew: $db_file, corner $corner, parasitics $parasitics"

set misses 0
proc judge { name low high limit_low limit_high } {
  global misses
  set ok [expr { $low >= $limit_low && $high <= $limit_high }]
  if { !$ok } {
    incr misses
  }
  puts [format "%-50s %7.3f to %7.3f ns  limit %7.3f to %7.3f  %s" \
    $name $low $high $limit_low $limit_high [expr { $ok ? "met" : "MISSED" }]]
}

proc number { value what } {
  if { ![string is double -strict $value] } {
    fail "no arrival at $what"
  }
  return $value
}

# ----------------------------------------------------------------------------
# Receive lanes: pin to capture flop against the clock at that flop
# ----------------------------------------------------------------------------
# A capture pin whose rising edge comes from the falling edge at lnk_rx_clk
# is counted from that edge. Data and clock share no cell, so the late data
# is taken against the early clock and the other way round.
set rx_period [get_property [get_clocks lnk_rx_clk] period]

proc insertion { pin half kind } {
  set rise [number [get_property $pin arrival_${kind}_rise] [get_full_name $pin]]
  set fall [number [get_property $pin arrival_${kind}_fall] [get_full_name $pin]]
  return [expr { $rise <= $fall ? $rise : $rise - $half }]
}

foreach lane $receive_lanes {
  set port [get_ports $lane]
  if { $port eq "" } {
    fail "no port $lane"
  }
  array unset delay
  foreach path_end [find_timing_paths -from $port -path_delay min_max -group_path_count 64 -endpoint_path_count 8] {
    if { [get_name [get_property $path_end endpoint_clock]] ne "lnk_rx_clk" } {
      continue
    }
    set points [get_property $path_end points]
    set value [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] }]
    lappend delay([get_full_name [get_property $path_end endpoint_clock_pin]]) $value
  }
  if { [array size delay] == 0 } {
    fail "$lane reaches no lnk_rx_clk register"
  }
  foreach clock_pin [lsort [array names delay]] {
    set pin [get_pins $clock_pin]
    set early [insertion $pin [expr { $rx_period / 2.0 }] min]
    set late  [insertion $pin [expr { $rx_period / 2.0 }] max]
    set values [lsort -real $delay($clock_pin)]
    set flop [file dirname $clock_pin]
    puts [format "rx %-12s to %-36s data %6.3f to %6.3f ns, clock %6.3f to %6.3f ns" \
      $lane $flop [lindex $values 0] [lindex $values end] $early $late]
    judge "rx $lane skew at $flop" [expr { [lindex $values 0] - $late }] [expr { [lindex $values end] - $early }] \
      [expr { -$rx_window }] $rx_window
  }
}

# ----------------------------------------------------------------------------
# Transmit lanes: change after each forwarded clock edge
# ----------------------------------------------------------------------------
# Lanes and forwarded clock leave the same lane clock tree, so each is taken
# at the same derate, and the shared part cancels as it does in silicon.
# The lanes launch on rising lane clock edges at multiples of its period.
set lane_period [get_property [get_clocks lnk_tx_clk_lane] period]
lassign [[get_clocks lnk_tx_clk] waveform] rise_edge fall_edge
set rise_edge [expr { $rise_edge * 1e9 }]
set fall_edge [expr { $fall_edge * 1e9 }]

set forwarded [get_ports lnk_tx_clk]
foreach kind {max min} {
  foreach edge {rise fall} {
    set edge_time [set ${edge}_edge]
    set arrival [number [get_property $forwarded arrival_${kind}_${edge}] lnk_tx_clk]
    set clock_latency($kind,$edge) [expr { $arrival - $edge_time }]
    set next_launch($edge) [expr { ceil($edge_time / $lane_period) * $lane_period - $edge_time }]
  }
}
puts [format "tx lnk_tx_clk latency at its pin: rise %6.3f to %6.3f ns, fall %6.3f to %6.3f ns" \
  $clock_latency(min,rise) $clock_latency(max,rise) $clock_latency(min,fall) $clock_latency(max,fall)]

foreach lane $transmit_lanes {
  set port [get_ports $lane]
  if { $port eq "" } {
    fail "no port $lane"
  }
  set changes {}
  foreach kind {max min} {
    foreach transition {rise fall} {
      set data [number [get_property $port arrival_${kind}_${transition}] $lane]
      set data [expr { fmod($data, $lane_period) }]
      foreach edge {rise fall} {
        lappend changes [expr { $next_launch($edge) + $data - $clock_latency($kind,$edge) }]
      }
    }
  }
  set changes [lsort -real $changes]
  judge "tx $lane after lnk_tx_clk edges" [lindex $changes 0] [lindex $changes end] \
    [expr { $tx_delay - $tx_window }] [expr { $tx_delay + $tx_window }]
}

if { $misses > 0 } {
  fail "$misses lanes missed at the $corner corner"
}
puts "link skew: PASS at the $corner corner"
exit 0
