# ============================================================================
# pin_place.tcl
# Pin regions by side, clear of the macros
# ============================================================================

# Regions follow the placed macros: north pins in the gaps of the north row,
# the carrier ports beside the strips of the band-edge stacks, the link in
# the gap between the FIFOs.
set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

proc macro_box { unit } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match "${unit}?u_macro" [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 821 "No macro instance found for $unit."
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
# North: three gaps of the north row
# ----------------------------------------------------------------------------
# Pins stay 2 um inside each gap
set gaps {}
foreach {west east} {u_gs_a0 u_gs_a1 u_gs_a1 u_gs_b1 u_gs_b1 u_gs_b0} {
  lappend gaps [list [expr { [[macro_box $west] xMax] / $dbu + 2.0 }] [expr { [[macro_box $east] xMin] / $dbu - 2.0 }]]
}

# Scan ports go to the gap nearest their chain, whose slabs run from west
# to east. The clock and the controls take the middle gap.
set north_groups {
  {0  5  {}}
  {6  10 {clk_core rst_n lnk_rx_rst_n test_mode scan_en}}
  {11 15 {}}
}
foreach gap $gaps group $north_groups {
  lassign $gap from to
  lassign $group first last names
  for { set chain $first } { $chain <= $last } { incr chain } {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set_io_pin_constraint -pin_names $names -region [span top $from $to]
}

# ----------------------------------------------------------------------------
# West and east: strips between the stacked macros
# ----------------------------------------------------------------------------
# Pins keep this far from the macros' edges, in um
set clearance 30.0

set west_from [expr { [[macro_box u_sym_a1] yMax] / $dbu + $clearance }]
set west_to   [expr { [[macro_box u_gs_a2] yMin] / $dbu - $clearance }]
set_io_pin_constraint -pin_names [concat [bits car_in_data 32] car_in_valid car_in_ready] \
  -region [span left $west_from $west_to]

set east_from [expr { [[macro_box u_sym_b1] yMax] / $dbu + $clearance }]
set east_to   [expr { [[macro_box u_gs_b2] yMin] / $dbu - $clearance }]
set_io_pin_constraint -pin_names [concat [bits car_out_data 32] [bits car_out_rel 8] car_out_hdr car_out_valid car_out_ready] \
  -region [span right $east_from $east_to]

# ----------------------------------------------------------------------------
# South: link gap, receiver west of the transmitter
# ----------------------------------------------------------------------------
set link_from [expr { [[macro_box u_rxfifo_ram] xMax] / $dbu + $clearance }]
set link_to   [expr { [[macro_box u_txfifo_ram] xMin] / $dbu - $clearance }]
set link_mid  [expr { ($link_from + $link_to) / 2 }]
set_io_pin_constraint -pin_names [concat lnk_rx_clk [bits lnk_rx_d 8] lnk_rx_frame] \
  -region [span bottom $link_from $link_mid]
set_io_pin_constraint -pin_names [concat lnk_tx_clk [bits lnk_tx_d 8] lnk_tx_frame] \
  -region [span bottom $link_mid $link_to]
