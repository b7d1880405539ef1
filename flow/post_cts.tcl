# ============================================================================
# post_cts.tcl
# Constraints on the built tree and timing repair
# ============================================================================

# Spare flops are held from here on. The tree builder reconnects their
# clock pins, which it refuses on a dont_touch cell (ODB-0370), so they
# stay free until the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_flop_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

source [file join [file dirname [info script]] clock_report.tcl]

# Receive clock mux test input
connect_rx_test_clock

# ----------------------------------------------------------------------------
# Root buffer
# ----------------------------------------------------------------------------
# The buffer on the clk_core port net is the only one that takes the larger
# root cell. Every register path shares it, so the swap moves no skew.
set block [ord::get_db_block]
set root_buffers {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [string match {*_buf_*} [[$inst getMaster] getName]] } {
    lappend root_buffers $inst
  }
}
if { [llength $root_buffers] != 1 } {
  utl::error FLW 852 "Found [llength $root_buffers] buffers on the clk_core port net, not 1."
}
set root_buffer [lindex $root_buffers 0]
$root_buffer swapMaster [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUF)]
puts "Root buffer [$root_buffer getName]: $::env(CLOCK_ROOT_BUF)"

# ----------------------------------------------------------------------------
# Transmit lane leaves
# ----------------------------------------------------------------------------
# The nine lane flops and the inverter of the forwarded-clock toggle take
# their clock from one buffer, so that lanes and clock share their path.
# Ten sinks exceed the fanout limit of eight, so that buffer drives two
# equal leaf buffers of five sinks each, placed together at the lanes.
set dbu [$block getDbUnitsPerMicron]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

set lane_sinks {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^u_lnk_tx\.(lane_q\[[0-7]\]|frame_q)} $name] && [$inst findITerm CLK] != "NULL" } {
    lappend lane_sinks [$inst findITerm CLK]
  }
}
foreach inst [$block getInsts] {
  if { [string match {u_lnk_tx.fwd_q*} [$inst getName]] } {
    set toggle $inst
  }
}
set toggle_inverter [[net_driver [[$toggle findITerm CLK] getNet]] getInst]
if { [llength $lane_sinks] != 9 || ![string match {*_inv_*} [[$toggle_inverter getMaster] getName]] } {
  utl::error FLW 851 "Found [llength $lane_sinks] lane flops and [[$toggle_inverter getMaster] getName] before the toggle, not 9 and an inverter."
}

# The lanes' own leaf buffer feeds the new trunk buffer
set old_leaves [lsort -unique [lmap iterm $lane_sinks { [[net_driver [$iterm getNet]] getInst] getName }]]
set source_net [[[$block findInst [lindex $old_leaves 0]] findITerm A] getNet]

set sum_x 0
set sum_y 0
foreach iterm $lane_sinks {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set lane_x [expr { $sum_x / 9 }]
set lane_y [expr { $sum_y / 9 }]

proc lane_buffer { name input location } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}
set trunk_net [lane_buffer lane_clock_trunk $source_net [list $lane_x $lane_y]]
set leaf_a [lane_buffer lane_clock_leaf_a $trunk_net [list $lane_x $lane_y]]
set leaf_b [lane_buffer lane_clock_leaf_b $trunk_net [list $lane_x $lane_y]]

set sinks [concat [list [$toggle_inverter findITerm A]] [lsort -command {apply {{a b} {
  string compare [[$a getInst] getName] [[$b getInst] getName]
}}} $lane_sinks]]
set index 0
foreach iterm $sinks {
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [expr { $index < 5 ? $leaf_a : $leaf_b }]
  incr index
  if { [llength [$old_net getITerms]] == 1 } {
    set old_buffer [[net_driver $old_net] getInst]
    odb::dbInst_destroy $old_buffer
    odb::dbNet_destroy $old_net
  }
}
puts "Lane leaves: 9 lane flops and the toggle inverter on two leaves below lane_clock_trunk, from [join $old_leaves {, }]"

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------
# The setup repair after placement also pads hold against ideal clocks,
# which the tree then decides, so those cells go before the repair.
set placement_hold {}
foreach inst [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    lappend placement_hold [$inst getName]
  }
}
if { [llength $placement_hold] > 0 } {
  remove_buffers {*}$placement_hold
}
puts "Placement hold cells removed: [llength $placement_hold]"

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement
report_clocks_and_slack 4_1_cts_built

# Setup and hold at both corners, padding only the ends that miss hold
repair_timing_helper {*}$::env(REPAIR_HOLD_OPTIONS)

# ----------------------------------------------------------------------------
# Hold ends left by the repair
# ----------------------------------------------------------------------------
# The repair leaves the scan input fed by the lane clock divider, whose
# output is also a clock source, short of hold against the later lane
# clock. Each end that still misses gets delay cells of its own until it
# meets the hold margin, up to four, while its setup slack allows.
with_output_to_variable hold_report {report_checks -path_delay min -slack_max 0 -group_path_count 1000 -format end}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set padded 0
foreach line [split $hold_report "\n"] {
  if { ![string match {*VIOLATED*} $line] } {
    continue
  }
  set pin [get_pins [lindex $line 0]]
  set location [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getLocation]
  for { set count 0 } { $count < 4 && [get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN) && [get_property $pin slack_max] > 1.0 } { incr count } {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -location [lmap value $location { expr { $value / double($dbu) } }] -buffer_name hold_pad -net_name hold_pad
    estimate_parasitics -placement
    incr padded
  }
  puts [format "Hold pad %-50s %d cells, hold slack %.3f" [get_full_name $pin] $count [get_property $pin slack_min]]
}
puts "Hold pads: $padded delay cells"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clocks_and_slack 4_1_cts
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout
