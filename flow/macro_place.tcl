# ============================================================================
# macro_place.tcl
# Fixed places of the twelve SRAM macros
# ============================================================================

# Each branch keeps its five 1024x64 macros in a column on its own side,
# branch A west and branch B east, next to its window and tracker. The two
# FIFOs stand on the south edge on either side of the link gap. Each
# macro's pins lie on its bottom edge in R0 and on its top edge in MX. No
# macro turns by 90 degrees, because its Metal4 supply pins must cross the
# Metal5 straps.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

set halo_side [expr { round($::env(MACRO_HALO_SIDE) * $dbu) }]
set halo_pins [expr { round($::env(MACRO_HALO_PINS) * $dbu) }]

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
# Side columns
# ----------------------------------------------------------------------------
# Each column runs from the south edge, one entry a macro: store suffix,
# orientation, and the space below it. Pin edges face each other across a
# pin channel, so two macros share one. Space "pair" is such a shared
# channel, "single" a channel that serves one pin edge, and "abut" the two
# side halos between edges without pins. The pair channels share what the
# core height leaves once the single channel has its depth.
#
#   stacked  gs2 faces its own channel under the north edge
#   nested   gs2 stands at the north edge and faces down, so the three
#            coefficient stores face two neighbouring channels
set arrangements {
  stacked {{sym0 MX none} {sym1 R0 pair} {gs0 MX abut} {gs1 R0 pair} {gs2 MX abut}}
  nested  {{sym0 MX none} {sym1 R0 pair} {gs0 MX abut} {gs1 R0 pair} {gs2 R0 single}}
}
set arrangement $::env(MACRO_ARRANGEMENT)
if { ![dict exists $arrangements $arrangement] } {
  utl::error FLW 812 "Unknown macro arrangement $arrangement."
}
set column [dict get $arrangements $arrangement]

set single_depth [expr { round($::env(MACRO_SINGLE_CHANNEL) * $dbu) }]
set abut_depth   [expr { 2 * $halo_side }]

# Either column has one single channel, inside it or under the north edge
set spare [expr { $core_y1 - $core_y0 - [llength $column] * $big_h - $single_depth }]
set pairs 0
foreach entry $column {
  switch [lindex $entry 2] {
    pair   { incr pairs }
    abut   { set spare [expr { $spare - $abut_depth }] }
  }
}
set pair_depth [expr { $spare / $pairs }]
if { $pair_depth < 2 * $halo_pins + round(30.0 * $dbu) } {
  utl::error FLW 813 "Pin channels of [expr { $pair_depth / double($dbu) }] um are too narrow."
}

foreach {side branch} {west a east b} {
  set x [expr { $side == "west" ? $core_x0 : $core_x1 - $big_w }]
  set y $core_y0
  foreach entry $column {
    lassign $entry store orient space
    switch $space {
      pair   { set y [expr { $y + $pair_depth }] }
      single { set y [expr { $y + $single_depth }] }
      abut   { set y [expr { $y + $abut_depth }] }
    }
    regexp {^([a-z]+)([0-9])$} $store -> kind index
    place_at "u_${kind}_${branch}${index}" $x $y $orient
    set y [expr { $y + $big_h }]
  }
}
puts [format "Macro columns: %s, pair channels %.2f um, single channel %.2f um" \
  $arrangement [expr { $pair_depth / double($dbu) }] [expr { $single_depth / double($dbu) }]]

# ----------------------------------------------------------------------------
# FIFOs on the south edge
# ----------------------------------------------------------------------------
# The TX FIFO takes branch A's carriers, so it stands west of the link gap,
# and the RX FIFO, which feeds branch B, east of it. Their side halos meet
# those of the columns. Pins face north.
place_at u_txfifo_ram [expr { $core_x0 + $big_w + $halo_side }] $core_y0 MX
place_at u_rxfifo_ram [expr { $core_x1 - $big_w - $halo_side - $small_w }] $core_y0 MX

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

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------
# Global placement keeps logic out of the channels between the macros, whose
# mouths carry every bus of the macros around them. Only the registers that
# face the pins (capture_place.tcl) and repair buffers stand there.
source [file join [file dirname [info script]] channels.tcl]
foreach channel [pin_channels] {
  lassign $channel x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts [format "Pin channel %9.2f %9.2f %9.2f %9.2f, soft blockage" \
    [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
}
