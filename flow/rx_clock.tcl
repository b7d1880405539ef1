# ============================================================================
# rx_clock.tcl
# Receive clock tree below the lnk_rx_clk mux
# ============================================================================

# The lanes are timed against lnk_rx_clk at its pin, so each capture flop
# hangs one cell below the receive clock mux, and the write side takes a
# trunk of its own. Every cell and net is set dont_touch, which keeps the
# tree builder and the repairs from rebuilding or resizing them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# Clock cell driving given pins
proc clock_cell { name master input_net location loads } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm [expr { [string match {*_inv_*} $master] ? "Y" : "X" }]] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

# ----------------------------------------------------------------------------
# Root and sinks
# ----------------------------------------------------------------------------
# Port and mux
set port_net [[$block findBTerm lnk_rx_clk] getNet]
set mux_pins [loads_of $port_net]
if { [llength $mux_pins] != 1 || ![string match {*_mux2_*} [[[[lindex $mux_pins 0] getInst] getMaster] getName]] } {
  utl::error FLW 861 "lnk_rx_clk drives [llength $mux_pins] pins, where one receive clock mux is expected."
}
set mux [[lindex $mux_pins 0] getInst]
set root_net [[$mux findITerm X] getNet]

# Sinks by kind
set rise_capture {}
set fall_capture {}
set inverters {}
set remote {}
set macro_pins {}
foreach iterm [loads_of $root_net] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macro_pins $iterm
  } elseif { [string match {*_inv_*} [$master getName]] } {
    lappend inverters $inst
    set fall_capture [concat $fall_capture [loads_of [[$inst findITerm Y] getNet]]]
  } elseif { [$inst getGroup] != "NULL" } {
    lappend rise_capture $iterm
  } else {
    lappend remote $iterm
  }
}
foreach iterm $fall_capture {
  if { [[$iterm getInst] getGroup] == "NULL" } {
    utl::error FLW 862 "The receive clock inverter drives [[$iterm getInst] getName], outside the link gap fence."
  }
}
puts "Receive clock sinks: [llength $rise_capture] rising capture, [llength $fall_capture] falling capture,\
  [llength $remote] write side, [llength $macro_pins] macro"
if { [llength $inverters] != 1 || [llength $rise_capture] != 9 || [llength $fall_capture] != 9 || [llength $macro_pins] != 1 } {
  utl::error FLW 863 "Expected one clock inverter, 9 rising and 9 falling capture flops and one RX FIFO clock pin."
}

# ----------------------------------------------------------------------------
# Capture leaves
# ----------------------------------------------------------------------------
# Two leaves for each edge in the link gap fence. The falling edge's
# leaves are inverters that take the place of the shared one.
set inverter [lindex $inverters 0]
set inverter_net [[$inverter findITerm Y] getNet]
$mux swapMaster [[ord::get_db] findMaster sg13g2_mux2_2]
set group [$block findGroup link_ports]
set tree_nets [list $port_net $root_net]
foreach edge {rise fall} master {sg13g2_buf_4 sg13g2_inv_4} {
  set sinks [lsort -command {apply {{a b} {
    string compare [[$a getInst] getName] [[$b getInst] getName]
  }}} [set ${edge}_capture]]
  foreach half {a b} part [list [lrange $sinks 0 4] [lrange $sinks 5 end]] {
    lappend tree_nets [clock_cell rx_clock_${edge}_$half $master $root_net [centre $part] $part]
    $group addInst [$block findInst rx_clock_${edge}_$half]
  }
}

# Shared inverter removed
odb::dbInst_destroy $inverter
odb::dbNet_destroy $inverter_net

# ----------------------------------------------------------------------------
# Write side
# ----------------------------------------------------------------------------
# Trunk beside the mux
set reach [expr { round(250.0 * $dbu) }]
lassign [$mux getLocation] mux_x mux_y
set trunk_net [clock_cell rx_clock_trunk sg13g2_buf_8 $root_net [list $mux_x [expr { $mux_y + round(3.78 * $dbu) }]] {}]
lappend tree_nets $trunk_net

# Leaves of eight flops by x
set remote [lsort -command {apply {{a b} {
  expr { [lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1] }
}}} $remote]
set near {}
set far {}
for { set first 0 } { $first < [llength $remote] } { incr first 8 } {
  set part [lrange $remote $first [expr { $first + 7 }]]
  lassign [centre $part] x y
  if { abs($x - $mux_x) + abs($y - $mux_y) < $reach } {
    lappend near $part
  } else {
    lappend far $part
  }
}

# Hub of the far leaves
# It also drives the RX FIFO write clock, one stage ahead of the registers
# that write the FIFO, for hold at its inputs.
set hub_x 0
set hub_y 0
foreach part $far {
  lassign [centre $part] x y
  incr hub_x $x
  incr hub_y $y
}
set hub_location [list [expr { $hub_x / [llength $far] }] [expr { $hub_y / [llength $far] }]]
set hub_net [clock_cell rx_clock_hub sg13g2_buf_8 $trunk_net $hub_location $macro_pins]
lappend tree_nets $hub_net

# Leaves on trunk and hub
set index 0
foreach parts [list $near $far] input [list $trunk_net $hub_net] {
  foreach part $parts {
    lappend tree_nets [clock_cell rx_clock_leaf_$index sg13g2_buf_4 $input [centre $part] $part]
    incr index
  }
}

# Fanout limit
foreach net $tree_nets {
  if { [llength [loads_of $net]] > 8 } {
    utl::error FLW 864 "[$net getName] drives [llength [loads_of $net]] pins, over the fanout limit of 8."
  }
}

# ----------------------------------------------------------------------------
# Test clock input
# ----------------------------------------------------------------------------
# The mux's clk_core input stays open while the tree builder runs. Left
# joined, the held tree below it made the builder's clk_core tree deeper,
# 0.07 ns later at the estimates. post_cts.tcl joins it to the nearest
# clk_core leaf with room.
set ::rx_clock_mux [$mux getName]
[$mux findITerm A1] disconnect

proc connect_rx_test_clock { } {
  set block [ord::get_db_block]
  set mux [$block findInst $::rx_clock_mux]
  lassign [$mux getLocation] mux_x mux_y
  set best ""
  foreach net [$block getNets] {
    if { ![string match {clknet_leaf_*_clk_core} [$net getName]] || [llength [loads_of $net]] >= 8 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr { abs($x - $mux_x) + abs($y - $mux_y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 865 "No clk_core leaf has room for the receive clock mux."
  }
  $mux setDoNotTouch 0
  [$mux findITerm A1] connect $best
  $mux setDoNotTouch 1
  puts [format "Receive clock mux test input on %s, %.1f um away" [$best getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}

# ----------------------------------------------------------------------------
# Legal places, cells and nets held
# ----------------------------------------------------------------------------
detailed_placement
foreach net $tree_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set cell [$iterm getInst]
      $cell setDoNotTouch 1
      lassign [$cell getLocation] x y
      puts [format "Receive clock %-28s %-14s %d loads at %8.2f %8.2f" [$cell getName] [[$cell getMaster] getName] \
        [llength [loads_of $net]] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    }
  }
}
