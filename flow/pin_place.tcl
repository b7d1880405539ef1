# ============================================================================
# pin_place.tcl
# Pin regions by side, clear of the macros
# ============================================================================

# Regions follow the placed macros: north pins between the two columns,
# the carrier ports at the mouth of each column's single pin channel, the
# link in the gap between the FIFOs.
set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

proc macro_inst { unit } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match "${unit}?u_macro" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 821 "No macro instance found for $unit."
}

proc macro_box { unit } {
  return [[macro_inst $unit] getBBox]
}

proc bits { name width } {
  set names {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc span { edge from to } {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# ----------------------------------------------------------------------------
# North: between the columns
# ----------------------------------------------------------------------------
# Pins keep this far from the macros' edges, in um
set clearance 30.0

set north_from [expr { [[macro_box u_gs_a2] xMax] / $dbu + $clearance }]
set north_to   [expr { [[macro_box u_gs_b2] xMin] / $dbu - $clearance }]
set north_step [expr { ($north_to - $north_from) / 3.0 }]

# Scan ports go to the third nearest their chain, whose slabs run from west
# to east. The clock and the controls take the middle third.
proc scan_ports { first last } {
  set names {}
  for { set chain $first } { $chain <= $last } { incr chain } {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

# Each group keeps its order from west to east. clk_core stands at the
# middle of the edge, where the root clock gates are placed.
set north_groups [list \
  [scan_ports 0 5] \
  [concat [scan_ports 6 7] rst_n lnk_rx_rst_n test_mode clk_core scan_en [scan_ports 8 10]] \
  [scan_ports 11 15]]
set from $north_from
foreach names $north_groups {
  set_io_pin_constraint -pin_names $names -region [span top $from [expr { $from + $north_step }]]
  set_io_pin_constraint -pin_names $names -group -order
  set from [expr { $from + $north_step }]
}

# ----------------------------------------------------------------------------
# West and east: symbol store channels of the columns
# ----------------------------------------------------------------------------
# The carrier ports enter at the mouth of the channel between the two symbol
# stores, next to the window and the equalizer. The coefficient store
# channels carry the trackers' and the solver's buses and are kept free.
# The channel lies in front of the pin edge of the second symbol store,
# above it in MX and below it in R0, up to the next macro or the core edge.
# The ports may stand beside the pin keep-outs, since no cell is placed at
# the die edge there.
set channel_clearance 12.0

proc channel_span { unit } {
  set block [ord::get_db_block]
  set dbu   [expr { double([$block getDbUnitsPerMicron]) }]
  set box   [macro_box $unit]
  set core  [$block getCoreArea]
  set orient [[macro_inst $unit] getOrient]
  if { $orient == "MX" } {
    set from [$box yMax]
    set to   [$core yMax]
  } else {
    set to   [$box yMin]
    set from [$core yMin]
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set other [$inst getBBox]
    if { [$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax] } {
      continue
    }
    if { $orient == "MX" && [$other yMin] >= [$box yMax] } {
      set to [expr { min($to, [$other yMin]) }]
    } elseif { $orient != "MX" && [$other yMax] <= [$box yMin] } {
      set from [expr { max($from, [$other yMax]) }]
    }
  }
  return [list [expr { $from / $dbu }] [expr { $to / $dbu }]]
}

lassign [channel_span u_sym_a1] west_from west_to
set west_pins [concat [bits car_in_data 32] car_in_valid car_in_ready]
set_io_pin_constraint -pin_names $west_pins \
  -region [span left [expr { $west_from + $channel_clearance }] [expr { $west_to - $channel_clearance }]]
set_io_pin_constraint -pin_names $west_pins -group -order

lassign [channel_span u_sym_b1] east_from east_to
set east_pins [concat [bits car_out_data 32] [bits car_out_rel 8] car_out_hdr car_out_valid car_out_ready]
set_io_pin_constraint -pin_names $east_pins \
  -region [span right [expr { $east_from + $channel_clearance }] [expr { $east_to - $channel_clearance }]]
set_io_pin_constraint -pin_names $east_pins -group -order

# ----------------------------------------------------------------------------
# South: link gap, transmitter west of the receiver
# ----------------------------------------------------------------------------
set link_from [expr { [[macro_box u_txfifo_ram] xMax] / $dbu + $clearance }]
set link_to   [expr { [[macro_box u_rxfifo_ram] xMin] / $dbu - $clearance }]
set link_mid  [expr { ($link_from + $link_to) / 2 }]

# Each forwarded clock stands in the middle of its nine lanes, so that the
# lane wires to the fenced registers match the clock's.
foreach {prefix from to} [list lnk_tx $link_from $link_mid lnk_rx $link_mid $link_to] {
  set lanes [bits ${prefix}_d 8]
  set names [concat [lrange $lanes 0 3] ${prefix}_clk [lrange $lanes 4 7] ${prefix}_frame]
  set_io_pin_constraint -pin_names $names -region [span bottom $from $to]
  set_io_pin_constraint -pin_names $names -group -order
}
