# ============================================================================
# handoff_sdc_check.tcl
# Clocks and port slacks under one set of constraints
# ============================================================================
# SDC_CHECK_KIND is "top" (the block alone), "hier" (the block as
# u_core/u_blk of tests/handoff/chip.v) or "chip" (the same, with the
# chip's own clocks). The report holds one line a clock
# and, for every port, the worst setup and hold slack of its paths.

proc fail { message } {
  puts "handoff sdc check: FAIL: $message"
  exit 1
}

foreach name {SDC_CHECK_KIND SDC_CHECK_CORNER SDC_CHECK_SDC SDC_CHECK_NETLIST SDC_CHECK_SPEF SDC_CHECK_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set kind   $::env(SDC_CHECK_KIND)
set corner $::env(SDC_CHECK_CORNER)

set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if { ![dict exists $corners $corner] } {
  fail "corner '$corner' is none of [dict keys $corners]"
}
lassign [dict get $corners $corner] cell_corner macro_corner

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_verilog $::env(SDC_CHECK_NETLIST)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set ::icic_corner $corner

# With SDC_CHECK_DRIVERS=0 the constraints are read without their input
# drivers. A budget on a pin within a hierarchy is the arrival at that pin,
# past the chip's driver, so the top is compared with it so.
proc read_constraints { path } {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  regsub -all {\\\n\s*} $text " " text
  if { [info exists ::env(SDC_CHECK_DRIVERS)] && $::env(SDC_CHECK_DRIVERS) eq "0" } {
    set kept [lmap line [split $text "\n"] { expr { [string match "*set_driving_cell*" $line] ? "" : $line } }]
    set text [join $kept "\n"]
  }
  uplevel #0 $text
  return $text
}

if { $kind eq "top" } {
  link_design icic
  read_spef $::env(SDC_CHECK_SPEF)
  set prefix ""
  set ::icic_path ""
  read_constraints $::env(SDC_CHECK_SDC)
} elseif { $kind in {hier chip} } {
  read_verilog $::env(SDC_CHECK_WRAPPER)
  link_design chip -hier
  set prefix u_core/u_blk
  read_spef -path $prefix $::env(SDC_CHECK_SPEF)

  # For "chip" the chip creates clk_core and lnk_rx_clk at its own ports,
  # as the view's own lines would at the block's top
  if { $kind eq "chip" } {
    set handle [open $::env(SDC_CHECK_SDC) r]
    set text [read $handle]
    close $handle
    if { ![regexp {\nif \{\$icic_clocks\} \{\n(.*?)\n\}} $text -> masters] } {
      fail "[file tail $::env(SDC_CHECK_SDC)] has no section of master clocks"
    }
    set ::icic_path ""
    uplevel #0 [string map {icic_ports get_ports} $masters]
    set ::icic_clocks 0
  }
  set ::icic_path $prefix
  set text [read_constraints $::env(SDC_CHECK_SDC)]

  # The chip's loads equal the block's own at its top, since the wrapper's
  # ports bear the block's names
  if { ![regexp {\nif \{\$icic_path eq ""\} \{\n(.*?)\n\}} $text -> environment] } {
    fail "[file tail $::env(SDC_CHECK_SDC)] has no block-top environment section"
  }
  set ::icic_path ""
  uplevel #0 $environment
  set ::icic_path $prefix
} else {
  fail "kind '$kind' is none of top, hier and chip"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
proc strip { name } {
  global prefix
  if { $prefix ne "" && [string first "$prefix/" $name] == 0 } {
    return [string range $name [string length "$prefix/"] end]
  }
  return $name
}

set report [open $::env(SDC_CHECK_REPORT) w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set object [get_clocks $clock]
  set sources [lsort [lmap pin [get_property $object sources] { strip [get_full_name $pin] }]]
  puts $report "clock $clock period [format %.4f [get_property $object period]] sources $sources"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Within a hierarchy a budget sits on the block's pin and the timer applies
# it at the leaf pins inside, so paths start or end there.
proc worst { arguments } {
  with_output_to_variable found [concat report_checks $arguments -format end -digits 4]
  if { [regexp {No paths found} $found] } {
    return none
  }
  set groups [lsort -unique [regexp -all -inline {group \S+} $found]]
  set slacks {}
  foreach {line slack} [regexp -all -inline {\s([-0-9.]+) \((?:MET|VIOLATED)\)} $found] {
    lappend slacks $slack
  }
  if { [llength $groups] == 0 || [llength $slacks] == 0 } {
    fail "cannot read report_checks $arguments: $found"
  }
  return "[join [lmap group $groups { lindex $group 1 }] ,] [tcl::mathfunc::min {*}$slacks]"
}

set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if { [llength $ports] < 20 } {
  fail "only [llength $ports] ports found"
}
foreach port $ports {
  set direction [get_property [get_ports $port] direction]
  if { $kind eq "top" } {
    set object [get_ports $port]
  } else {
    set net [get_nets "$prefix/$port"]
    set want [expr { $direction eq "input" ? "input" : "output" }]
    set object [get_pins -of_objects $net -filter "direction == $want"]
    if { [llength $object] == 0 } {
      fail "no leaf pin on $prefix/$port"
    }
  }
  set side [expr { $direction eq "input" ? "-from" : "-to" }]
  set setup [worst [list $side $object -path_delay max]]
  set hold  [worst [list $side $object -path_delay min]]
  puts $report "port $port $direction setup $setup hold $hold"
}
close $report
puts "handoff sdc check: report written"
exit 0
