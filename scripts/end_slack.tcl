# ============================================================================
# end_slack.tcl
# Setup and hold slack of every timing end
# ============================================================================

proc fail { message } {
  puts "end slack: FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# END_SLACK_DB is a routed database, END_SLACK_CORNER slow or fast,
# END_SLACK_SPEF that corner's extraction and END_SLACK_SDC the mode's
# constraints. END_SLACK_PATHS may name ends whose worst paths are written
# beside the table.
foreach name {END_SLACK_DB END_SLACK_CORNER END_SLACK_SPEF END_SLACK_SDC END_SLACK_OUT FLOW_HOME PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set corner $::env(END_SLACK_CORNER)

set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if { ![dict exists $corners $corner] } {
  fail "corner '$corner' is neither slow nor fast"
}
lassign [dict get $corners $corner] cell_corner macro_corner

set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
foreach file [concat $libs [list $::env(END_SLACK_DB) $::env(END_SLACK_SPEF) $::env(END_SLACK_SDC)]] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(END_SLACK_DB)
read_spef $::env(END_SLACK_SPEF)

# The port budgets follow the mean clock arrival, so the constraints come
# after the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(END_SLACK_SDC)

# ----------------------------------------------------------------------------
# Slack table
# ----------------------------------------------------------------------------
# An end without a check of one kind is written as a dash.
proc slack_text { value } {
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return -
  }
  return [format %.4f $value]
}

set table [open $::env(END_SLACK_OUT) w]
set count 0
foreach pin [sta::endpoints] {
  puts $table [format "%-70s %10s %10s" [get_full_name $pin] \
    [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
  incr count
}
close $table
puts "end slack: $count ends of [file tail $::env(END_SLACK_DB)] at the $corner corner"

# ----------------------------------------------------------------------------
# Paths of named ends
# ----------------------------------------------------------------------------
if { [info exists ::env(END_SLACK_PATHS)] && $::env(END_SLACK_PATHS) ne "" } {
  set report [file rootname $::env(END_SLACK_OUT)].paths
  file delete $report
  foreach end $::env(END_SLACK_PATHS) {
    set object [expr { [string first / $end] < 0 ? [get_ports $end] : [get_pins $end] }]
    if { [llength $object] != 1 } {
      fail "$end names no single pin or port"
    }
    foreach side {max min} {
      report_checks -to $object -path_delay $side -format full_clock_expanded \
        -fields {input_pin} -digits 4 >> $report
    }
  }
}
exit 0
