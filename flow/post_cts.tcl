# ============================================================================
# post_cts.tcl
# Constraints on the built tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] clock_report.tcl]

# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement
report_clocks_and_slack 4_1_cts_built

# Setup and hold at both corners
repair_timing_helper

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
