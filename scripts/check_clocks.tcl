# ============================================================================
# check_clocks.tcl
# Clock skew, insertion and macro offset at one corner
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]

proc fail { message } {
  puts "check clocks: FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Targets in ns
# ----------------------------------------------------------------------------
set core_skew_max       0.6
set core_insertion_max  3.0
set macro_offset_min    0.8
set macro_offset_max    1.5
set link_insertion_max  3.5

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# CHECK_DB names the database, CHECK_CORNER the corner (slow or fast) and
# CHECK_SPEF that corner's extraction. There is no fallback to the kit's
# nominal rules or to estimated wires, because either would be judged
# against the corner's limits as if it were the corner's own extraction.
foreach name {CHECK_DB CHECK_CORNER CHECK_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set db_file $::env(CHECK_DB)
set corner  $::env(CHECK_CORNER)
set spef    $::env(CHECK_SPEF)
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

set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
puts "check clocks: $db_file, corner $corner, parasitics read from $spef"
puts "check clocks: clk_core port drives [llength [$clock_net getITerms]] pins"

# ----------------------------------------------------------------------------
# Clock arrival at each register and macro clock pin
# ----------------------------------------------------------------------------
# A pin whose rising edge comes from the falling edge at the port (an
# inverted branch) is counted from that falling edge.
proc latency { pin period } {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if { ![string is double -strict $rise] || ![string is double -strict $fall] } {
    return ""
  }
  if { $rise <= $fall } {
    return $rise
  }
  return [expr { $rise - $period / 2.0 }]
}

array set arrivals {}
set macro_pins {}
set skipped 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    incr skipped
    continue
  }
  set clock [get_name $clocks]
  set value [latency $pin [get_property $clocks period]]
  if { $value eq "" } {
    incr skipped
  } elseif { [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend macro_pins [list [get_full_name $pin] $clock $value]
  } else {
    lappend arrivals($clock) $value
  }
}

proc stats { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  set sorted [lsort -real $values]
  return [list [llength $values] [lindex $sorted 0] [lindex $sorted end] [expr { $sum / [llength $values] }]]
}

foreach clock [lsort [array names arrivals]] {
  lassign [stats $arrivals($clock)] count low high mean
  puts [format "clock %-16s %6d registers  arrival %6.3f to %6.3f ns  mean %6.3f  skew %6.3f" \
    $clock $count $low $high $mean [expr { $high - $low }]]
}
if { $skipped > 0 } {
  puts "check clocks: $skipped clock pins without one clock and an arrival, left out"
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set misses 0
proc judge { name value low high } {
  global misses
  set ok [expr { $value >= $low && $value <= $high }]
  if { !$ok } {
    incr misses
  }
  puts [format "%-44s %7.3f ns  limit %6.3f to %6.3f  %s" $name $value $low $high [expr { $ok ? "met" : "MISSED" }]]
}

foreach clock {clk_core lnk_rx_clk} {
  if { ![info exists arrivals($clock)] } {
    fail "no register is clocked by $clock"
  }
}

lassign [stats $arrivals(clk_core)] count low high core_mean
judge "clk_core register skew" [expr { $high - $low }] 0.0 $core_skew_max
judge "clk_core insertion" $high 0.0 $core_insertion_max

set core_macros 0
foreach entry [lsort -index 0 $macro_pins] {
  lassign $entry name clock value
  if { $clock eq "clk_core" && $corner eq "slow" } {
    judge "macro offset $name" [expr { $core_mean - $value }] $macro_offset_min $macro_offset_max
    incr core_macros
  } elseif { $clock eq "clk_core" } {
    # The window is a slow-corner figure (block specification, section 10).
    # At the other corners sign-off's setup and hold to and from the macro
    # pins judge the offset.
    puts [format "%-44s %7.3f ns  window %5.3f to %5.3f at the slow corner, not judged here" \
      "macro offset $name" [expr { $core_mean - $value }] $macro_offset_min $macro_offset_max]
    incr core_macros
  } else {
    puts [format "%-44s %7.3f ns  on %s, not judged" "macro arrival $name" $value $clock]
  }
}
if { $core_macros != 12 } {
  fail "$core_macros macro clock pins on clk_core, 12 expected"
}

lassign [stats $arrivals(lnk_rx_clk)] count low high
judge "lnk_rx_clk insertion" $high 0.0 $link_insertion_max

if { $misses > 0 } {
  fail "$misses targets missed at the $corner corner"
}
puts "check clocks: PASS at the $corner corner"
exit 0
