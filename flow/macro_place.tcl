# ============================================================================
# macro_place.tcl
# Fixed places of the twelve SRAM macros
# ============================================================================

# Each macro's pins lie on its bottom edge in R0. No macro turns by 90
# degrees, because its Metal4 supply pins must cross the Metal5 straps.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

set halo_side [expr { round($::env(MACRO_HALO_SIDE) * $dbu) }]
set halo_pins [expr { round($::env(MACRO_HALO_PINS) * $dbu) }]

# Channel between the two macros of a band-edge stack, in um
set strip_height 200.0

proc find_macro { unit } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match "${unit}?u_macro" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 811 "No macro instance found for $unit."
}

# Lower-left corner in database units, snapped down onto the site and row grid
proc place_at { unit x y orient } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set site_w [expr { round(0.48 * $dbu) }]
  set row_h  [expr { round(3.78 * $dbu) }]
  set x [expr { [$core xMin] + ((round($x) - [$core xMin]) / $site_w) * $site_w }]
  set y [expr { [$core yMin] + ((round($y) - [$core yMin]) / $row_h) * $row_h }]
  set inst [find_macro $unit]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  $inst setPlacementStatus FIRM
}

set big   [[find_macro u_sym_a0] getMaster]
set small [[find_macro u_rxfifo_ram] getMaster]
set big_w   [$big getWidth]
set big_h   [$big getHeight]
set small_w [$small getWidth]

# ----------------------------------------------------------------------------
# North row, pins facing south
# ----------------------------------------------------------------------------
# Four macros span the core, leaving three equal gaps for the north pins.
set north_y   [expr { $core_y1 - $big_h }]
set north_gap [expr { ($core_x1 - $core_x0 - 4 * $big_w) / 3.0 }]
set x $core_x0
foreach unit {u_gs_a0 u_gs_a1 u_gs_b1 u_gs_b0} {
  place_at $unit $x $north_y R0
  set x [expr { $x + $big_w + $north_gap }]
}

# ----------------------------------------------------------------------------
# South row, pins facing north
# ----------------------------------------------------------------------------
# Symbol stores at the corners, FIFOs inside them, the link gap between.
set south_gap 40.0
set fifo_step [expr { $big_w + round($south_gap * $dbu) }]
place_at u_sym_a0     $core_x0 $core_y0 MX
place_at u_rxfifo_ram [expr { $core_x0 + $fifo_step }] $core_y0 MX
place_at u_txfifo_ram [expr { $core_x1 - $fifo_step - $small_w }] $core_y0 MX
place_at u_sym_b0     [expr { $core_x1 - $big_w }] $core_y0 MX

# ----------------------------------------------------------------------------
# Band-edge stacks, pins facing the strip between them
# ----------------------------------------------------------------------------
set band_y0 [expr { $core_y0 + $big_h }]
set band_y1 $north_y
set strip   [expr { round($strip_height * $dbu) }]
set stack_y [expr { ($band_y0 + $band_y1 - 2 * $big_h - $strip) / 2 }]
set upper_y [expr { $stack_y + $big_h + $strip }]

place_at u_sym_a1 $core_x0 $stack_y MX
place_at u_gs_a2  $core_x0 $upper_y R0
place_at u_sym_b1 [expr { $core_x1 - $big_w }] $stack_y MX
place_at u_gs_b2  [expr { $core_x1 - $big_w }] $upper_y R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A hard blockage per macro: the side halo on three edges and the wider one
# on the pin edge, which is the bottom in R0 and the top in MX.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set below $halo_side
  set above $halo_side
  if { [$inst getOrient] == "R0" } {
    set below $halo_pins
  } else {
    set above $halo_pins
  }
  set x0 [expr { max([$box xMin] - $halo_side, $core_x0) }]
  set y0 [expr { max([$box yMin] - $below, $core_y0) }]
  set x1 [expr { min([$box xMax] + $halo_side, $core_x1) }]
  set y1 [expr { min([$box yMax] + $above, $core_y1) }]
  create_blockage -region [list [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
    [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]] -inst [$inst getName]
  puts [format "Macro %-20s %-4s at %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
}
