# ============================================================================
# cts.tcl
# Clock gates, early macro clocks and the receive clock
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Coarse clock gates
# ----------------------------------------------------------------------------
# clk_core enters at the middle of the north edge. The eight gates stand in
# two rows of four just south of its pin, and are held there, because the
# tree builder would otherwise move each to the middle of its registers.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set clock_box [$clock_pin getBBox]
set gate_x    [expr { ([$clock_box xMin] + [$clock_box xMax]) / 2 }]
set gate_y    [expr { [[$block getCoreArea] yMax] - round(40.0 * $dbu) }]
set gate_step [expr { round(12.0 * $dbu) }]
set row_step  [expr { round(2 * 3.78 * $dbu) }]

set gates {}
foreach inst [$block getInsts] {
  if { [string match {u_cg_*} [$inst getName]] && [[$inst getMaster] findMTerm GCLK] != "NULL" } {
    lappend gates [$inst getName]
  }
}
set gates [lmap name [lsort $gates] { $block findInst $name }]
if { [llength $gates] != 8 } {
  utl::error FLW 842 "Found [llength $gates] coarse clock gates, not 8."
}

set index 0
foreach gate $gates {
  set column [expr { $index % 4 }]
  set row    [expr { $index / 4 }]
  $gate setLocation [expr { $gate_x + round(($column - 1.5) * $gate_step) }] [expr { $gate_y - $row * $row_step }]
  $gate setPlacementStatus PLACED
  incr index
}

# ----------------------------------------------------------------------------
# Bank clock gates
# ----------------------------------------------------------------------------
# Each gate of a load-enable bank stands at the middle of the registers
# that it clocks, so that the bank is one compact subtree below it.
set bank_gates {}
foreach inst [$block getInsts] {
  if { [string match {*u_bank_cg_*} [$inst getName]] && [[$inst getMaster] findMTerm GCLK] != "NULL" } {
    lappend bank_gates $inst
  }
}
foreach gate $bank_gates {
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if { $sink == $gate } {
      continue
    }
    lassign [$sink getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if { $sinks == 0 } {
    utl::error FLW 843 "Bank clock gate [$gate getName] clocks no register."
  }
  $gate setLocation [expr { $sum_x / $sinks }] [expr { $sum_y / $sinks }]
  $gate setPlacementStatus PLACED
}
puts "Bank clock gates: [llength $bank_gates]"

detailed_placement
foreach gate [concat $gates $bank_gates] {
  $gate setPlacementStatus FIRM
  lassign [$gate getLocation] x y
  puts [format "Clock gate %-24s at %8.2f %8.2f" [$gate getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# A negative latency on each SRAM clock pin of clk_core, which the tree
# builder turns into skew and then removes (tools/tools.mk).
# The macros are then clocked from a higher level of the tree, ahead of the
# registers, for the read paths and the macros' input hold.
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { ![string match {*_CLK} $name] || [string match {*BIST*} $name] } {
      continue
    }
    set pin [get_pins "[$inst getName]/$name"]
    with_output_to_variable arrival [list report_arrival -scene [[lindex [sta::scenes] 0] name] $pin]
    if { [string first "(clk_core ^)" $arrival] >= 0 } {
      lappend macro_pins $pin
    }
  }
}
set_clock_latency [expr { -$::env(MACRO_CLOCK_AHEAD) }] $macro_pins
puts "Macro clock pins ahead by $::env(MACRO_CLOCK_AHEAD) ns: [llength $macro_pins]"

# ----------------------------------------------------------------------------
# Receive clock
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] rx_clock.tcl]
