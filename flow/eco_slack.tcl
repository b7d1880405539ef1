# ============================================================================
# eco_slack.tcl
# Worst slack at the ends that an ECO changed
# ============================================================================

proc fail { message } {
  puts "eco slack: FAIL: $message"
  exit 1
}

foreach name {ECO_SLACK_DB ECO_SLACK_SPEF ECO_SLACK_CORNER ECO_SLACK_ENDS ECO_SLACK_REPORT ECO_SLACK_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set corner $::env(ECO_SLACK_CORNER)
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C max setup}
  fast {fast_1p32V_m40C fast_1p32V_m55C min hold}
}
if { ![dict exists $corners $corner] } {
  fail "corner '$corner' is neither slow nor fast"
}
lassign [dict get $corners $corner] cell_corner macro_corner side check

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(ECO_SLACK_DB)
read_spef $::env(ECO_SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SLACK_SDC)

# ----------------------------------------------------------------------------
# Ends
# ----------------------------------------------------------------------------
set handle [open $::env(ECO_SLACK_ENDS) r]
set ends [split [string trim [read $handle]] "\n"]
close $handle
if { ![llength $ends] } {
  fail "no ends in $::env(ECO_SLACK_ENDS)"
}

set report [open $::env(ECO_SLACK_REPORT) w]
foreach end $ends {
  if { [string first / $end] < 0 } {
    set object [get_ports $end]
  } else {
    set object [get_pins $end]
  }
  if { [llength $object] != 1 } {
    fail "$end names no single pin or port"
  }
  with_output_to_variable text [list report_checks -to $object -path_delay $side -format end -digits 4]
  if { [regexp {No paths found} $text] } {
    puts $report "$end $check none"
    continue
  }
  set slacks [regexp -all -inline {\s([-0-9.]+) \((?:MET|VIOLATED)\)} $text]
  if { ![llength $slacks] } {
    fail "cannot read the checks of $end: $text"
  }
  puts $report "$end $check [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]"
}
close $report
puts "eco slack: [llength $ends] ends at the $corner corner"
exit 0
