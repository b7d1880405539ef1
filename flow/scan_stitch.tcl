# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after the first placement
# ============================================================================

# Spare cells come first, so that their flops join the chains
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAIN_COUNT)

# ----------------------------------------------------------------------------
# Clock edge of a scan element in shift mode
# ----------------------------------------------------------------------------
# Walks from a net up to the port that drives it, through buffers, inverters,
# clock gates and the test clock muxes, and returns {port inverted}. A mux
# whose select comes from test_mode passes A1, the test clock; any other
# driver ends the walk with an empty port.
proc trace_to_port { net } {
  set inverted 0
  for { set depth 0 } { $depth < 100 } { incr depth } {
    if { $net == "NULL" } {
      return [list "" $inverted]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      return [list "" $inverted]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      *_inv_* {
        set inverted [expr { !$inverted }]
        set net [[$inst findITerm A] getNet]
      }
      *_buf_* -
      *_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      *gcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      *_mux2_* {
        lassign [trace_to_port [[$inst findITerm S] getNet]] select select_inverted
        if { $select != "test_mode" } {
          return [list "" $inverted]
        }
        set net [[$inst findITerm [expr { $select_inverted ? "A0" : "A1" }]] getNet]
      }
      default {
        return [list "" $inverted]
      }
    }
  }
  return [list "" $inverted]
}

# ----------------------------------------------------------------------------
# Scan elements
# ----------------------------------------------------------------------------
set rising  {}
set falling {}
set unknown 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  lassign [trace_to_port [[$inst findITerm CLK] getNet]] port inverted
  if { $port != "clk_core" } {
    puts "Scan stitch: clock of [$inst getName] not traced to clk_core (reached '$port'), taken as rising"
    incr unknown
    set inverted 0
  }
  set box [$inst getBBox]
  set entry [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
  if { $inverted } {
    lappend falling $entry
  } else {
    lappend rising $entry
  }
}
puts "Scan stitch: [llength $rising] rising-edge and [llength $falling] falling-edge elements, $unknown not traced"

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each chain takes a vertical slab with an equal share of the rising-edge
# flops. It runs down the west half of its slab and back up the east half,
# so that both ends lie near the north edge, where the scan ports are. Within
# a half it snakes across bands four rows high.
set band   [expr { round(4 * 3.78 * [$block getDbUnitsPerMicron]) }]
set core_y [[$block getCoreArea] yMin]
set rising [lsort -integer -index 0 $rising]
set total  [llength $rising]

proc snake { entries core_y band downwards } {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y inst
    set row_band [expr { ($y - $core_y) / $band }]
    if { $downwards } {
      set row_band [expr { 100000 - $row_band }]
    }
    set across [expr { $row_band % 2 ? 10000000 - $x : $x }]
    lappend keyed [list [expr { $row_band * 10000000 + $across }] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
  return $order
}

set chains {}
set slab_x {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last  [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set middle [expr { ($first + $last + 1) / 2 }]
  set order [concat \
    [snake [lrange $rising $first [expr { $middle - 1 }]] $core_y $band 1] \
    [snake [lrange $rising $middle $last] $core_y $band 0]]
  lappend chains $order
  lappend slab_x [lindex $rising $last 0]
}

# Falling-edge elements head the chain of the slab over their mean place,
# so that the edge changes once along it, from falling to rising, which
# needs no lockup latch: the rising-edge flop that follows captures half a
# shift cycle after the falling edge and holds until the next one.
if { [llength $falling] > 0 } {
  set sum 0
  foreach entry $falling {
    incr sum [lindex $entry 0]
  }
  set mean_x [expr { $sum / [llength $falling] }]
  set head_chain 0
  while { $head_chain < $chain_count - 1 && [lindex $slab_x $head_chain] < $mean_x } {
    incr head_chain
  }
  set head [snake $falling $core_y $band 0]
  lset chains $head_chain [concat $head [lindex $chains $head_chain]]
  puts "Scan stitch: [llength $falling] falling-edge elements head chain $head_chain"
}

# A chain never ends on the first stage of a synchronizer
proc is_sync_first { inst } {
  set name [string map {\\ {}} [$inst getName]]
  return [string match {*sync_q\[0\]*} $name]
}

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set end [expr { [llength $order] - 1 }]
  while { $end > 0 && [is_sync_first [lindex $order $end]] } {
    set order [lreplace $order [expr { $end - 1 }] $end [lindex $order $end] [lindex $order [expr { $end - 1 }]]]
    incr end -1
  }
  lset chains $chain $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc output_net { inst pin name } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_net_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }

  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q "scan_q_[$inst getId]"]
  }

  # The scan output leaves its tie cell for the last element of the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if { $old_net != "NULL" } {
    $port disconnect
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if { [[$tie getMaster] getName] == "sg13g2_tielo" && [llength [$old_net getITerms]] == 1 } {
        odb::dbInst_destroy $tie
      }
    }
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  $port connect $previous

  puts [format "Scan chain %2d: %5d elements, ends on %s" $chain [llength $order] [[lindex $order end] getName]]
}

global_connect
puts "Scan stitch: $chain_count chains"

# Placed netlist with scan, before port buffers, tree and repair
write_def $::env(RESULTS_DIR)/3_1_place_scan.def
