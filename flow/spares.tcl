# ============================================================================
# spares.tcl
# Spare cells for metal-only changes
# ============================================================================

# Mix: kind, master, cells in a dense group, cells in a grid group
set spare_mix {
  inv    sg13g2_inv_1          2 1
  nand2  sg13g2_nand2_1        2 1
  nor2   sg13g2_nor2_1         2 1
  o21ai  sg13g2_o21ai_1        2 1
  a21oi  sg13g2_a21oi_1        2 1
  a22oi  sg13g2_a22oi_1        1 1
  mux2   sg13g2_mux2_1         1 1
  xor2   sg13g2_xor2_1         1 1
  buf    sg13g2_buf_1          2 1
  buf4   sg13g2_buf_4          1 1
  delay  sg13g2_dlygate4sd3_1  4 1
  flop   sg13g2_sdfrbpq_1      1 1
}

# Spare flops join the scan chains. With 0 the groups keep their gates
# and drop the flop.
set spare_flops 1

# Dense groups per site, and the largest route distance (Manhattan, um)
# from any register to a group, which sets the grid pitch
set dense_per_site 3
set spare_reach    150.0
set tie_fanout     8

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

foreach master [concat [lmap {kind master dense grid} $spare_mix { set master }] sg13g2_tielo sg13g2_tiehi] {
  if { [$db findMaster $master] == "NULL" } {
    utl::error FLW 861 "Spare master $master is not in the library."
  }
}

proc um { value } {
  return [format %.2f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master findMTerm CLK] != "NULL" && [$master findMTerm Q] != "NULL" }]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# ----------------------------------------------------------------------------
# Free row sites
# ----------------------------------------------------------------------------
# Each row keeps the spans that no fixed cell, blockage of either kind or
# fence covers. Movable cells are ignored, since the next global placement
# and legalisation move them round the spares.
set obstacles {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc cut_span { spans x0 x1 } {
  set result {}
  foreach span $spans {
    lassign $span a b
    if { $x1 <= $a || $x0 >= $b } {
      lappend result $span
      continue
    }
    if { $x0 > $a } {
      lappend result [list $a $x0]
    }
    if { $x1 < $b } {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if { $y1 > [$box yMin] && $y0 < [$box yMax] } {
      set spans [cut_span $spans $x0 $x1]
    }
  }
  lappend rows [list [$box xMin] [$box yMin] [$box dy] [[$row getSite] getWidth] [$row getOrient] $spans]
}

# Nearest free run of the given width to a point, as {cost row_index x}.
# Runs start on a site of their row.
proc find_run { rows x y width } {
  set best {}
  set index 0
  foreach row $rows {
    lassign $row origin row_y height site orient spans
    set dy [expr { abs($row_y + $height / 2 - $y) }]
    if { [llength $best] > 0 && $dy >= [lindex $best 0] } {
      incr index
      continue
    }
    foreach span $spans {
      lassign $span a b
      set a [expr { $origin + (($a - $origin + $site - 1) / $site) * $site }]
      if { $b - $a < $width } {
        continue
      }
      set left [expr { $x - $width / 2 }]
      set left [expr { $origin + (($left - $origin) / $site) * $site }]
      set left [expr { min(max($left, $a), $a + (($b - $width - $a) / $site) * $site) }]
      set cost [expr { $dy + abs($left + $width / 2 - $x) }]
      if { [llength $best] == 0 || $cost < [lindex $best 0] } {
        set best [list $cost $index $left]
      }
    }
    incr index
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clocks for spare flops
# ----------------------------------------------------------------------------
# A spare flop takes the clock of the nearest register on a unit's clock
# gate, which is a gate whose clock pin is clk_core itself. Bank gates below those
# are passed over because they run only while their bank loads. A dense
# group looks among its own unit's registers first, since the nearest
# register can belong to a neighbouring unit.
set gated_registers {}
foreach gate [$block getInsts] {
  if { ![string match {*gcp_*} [[$gate getMaster] getName]] } {
    continue
  }
  set source [[$gate findITerm CLK] getNet]
  if { $source == "NULL" || [llength [$source getBTerms]] != 1
       || [[lindex [$source getBTerms] 0] getName] != "clk_core" } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "CLK" && [is_register $inst] } {
      lappend gated_registers [concat [centre $inst] [list $gated [$gate getName] [string map {\\ {}} [$inst getName]]]]
    }
  }
}
if { $spare_flops && [llength $gated_registers] == 0 } {
  utl::error FLW 862 "No register on a clock gate of clk_core for the spare flops."
}

proc nearest_clock { gated_registers x y unit } {
  set best {}
  foreach pass [list $unit ""] {
    set best_cost -1
    foreach entry $gated_registers {
      lassign $entry rx ry net gate name
      if { ![string match "${pass}*" $name] } {
        continue
      }
      set cost [expr { abs($rx - $x) + abs($ry - $y) }]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best_cost $cost
        set best [list $net $gate]
      }
    }
    if { [llength $best] > 0 } {
      return $best
    }
  }
}

# ----------------------------------------------------------------------------
# Group builder
# ----------------------------------------------------------------------------
# Cells of a group stand side by side in one row, each tie cell just ahead
# of the first gate that it serves. Gate inputs and the flop's data are tied
# low and the flop's reset high. Outputs stay open, and the stitcher hooks
# the flop's Q and SCD into a chain.
proc group_cells { mix column with_flop } {
  set cells {}
  foreach {kind master dense grid} $mix {
    if { $kind == "flop" && !$with_flop } {
      continue
    }
    set count [expr { $column == "dense" ? $dense : $grid }]
    for { set index 0 } { $index < $count } { incr index } {
      lappend cells [list $kind $index $master]
    }
  }
  return $cells
}

proc group_width { cells tie_fanout } {
  set db [ord::get_db]
  set width 0
  set inputs 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 2]]
    incr width [$master getWidth]
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] == "SIGNAL"
           && [$mterm getName] ni {SCD SCE RESET_B} } {
        incr inputs
      }
    }
  }
  set ties [expr { ($inputs + $tie_fanout - 1) / $tie_fanout }]
  if { [lsearch -index 0 $cells flop] >= 0 } {
    incr ties
  }
  return [expr { $width + $ties * [[$db findMaster sg13g2_tielo] getWidth] }]
}

proc place_cell { inst x row } {
  lassign $row origin row_y height site orient
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  return [expr { $x + [[$inst getMaster] getWidth] }]
}

proc tie_net { inst name } {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  [$inst findITerm [expr { [[$inst getMaster] getName] == "sg13g2_tiehi" ? "L_HI" : "L_LO" }]] connect $net
  return $net
}

proc build_group { group cells row x tie_fanout scan_en clock } {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set tie_index 0
  set low_net NULL
  set low_loads $tie_fanout
  set made {}

  foreach cell $cells {
    lassign $cell kind index master
    set name spare_${group}_${kind}_${index}
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend made $inst

    if { $kind == "flop" } {
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${group}_tie_${tie_index}]
      set x [place_cell $tie $x $row]
      lappend made $tie
      [$inst findITerm RESET_B] connect [tie_net $tie spare_${group}_tie_${tie_index}_net]
      incr tie_index
      [$inst findITerm SCE] connect $scan_en
      [$inst findITerm CLK] connect $clock
    }

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] != "SIGNAL" || [$iterm getNet] != "NULL"
           || [$mterm getName] == "SCD" } {
        continue
      }
      if { $low_loads == $tie_fanout } {
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tie_${tie_index}]
        set x [place_cell $tie $x $row]
        lappend made $tie
        set low_net [tie_net $tie spare_${group}_tie_${tie_index}_net]
        incr tie_index
        set low_loads 0
      }
      $iterm connect $low_net
      incr low_loads
    }
    set x [place_cell $inst $x $row]
  }

  # The tree builder connects the flop's clock pin later, which dont_touch
  # would refuse (ODB-0370), so flops get it after the tree (post_cts.tcl)
  foreach inst $made {
    if { [is_register $inst] } {
      continue
    }
    $inst setDoNotTouch 1
    if { [string match *_tie_* [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
  return $made
}

# Reserves the run and builds the group there, returning its centre
proc add_group { group column target { unit "" } } {
  upvar 1 rows rows mix mix tie_fanout tie_fanout with_flop with_flop \
    scan_en scan_en gated_registers gated_registers made made
  lassign $target x y
  set cells [group_cells $mix $column $with_flop]
  set width [group_width $cells $tie_fanout]
  set run [find_run $rows $x $y $width]
  if { [llength $run] == 0 } {
    utl::error FLW 863 "No free run of [um $width] um for spare group $group."
  }
  lassign $run cost index left
  set row [lindex $rows $index]
  lset rows $index 5 [cut_span [lindex $row 5] $left [expr { $left + $width }]]
  set middle_x [expr { $left + $width / 2 }]
  set middle_y [expr { [lindex $row 1] + [lindex $row 2] / 2 }]
  set clock NULL
  set gate -
  if { $with_flop } {
    lassign [nearest_clock $gated_registers $middle_x $middle_y $unit] clock gate
  }
  set insts [build_group $group $cells $row $left $tie_fanout $scan_en $clock]
  lappend made {*}$insts
  puts [format "Spare group %-14s %-5s at %8s %8s, %2d cells, %5.1f um wide, %5.1f um off target, clock of %s" \
    $group $column [um $middle_x] [um $middle_y] [llength $insts] [expr { $width / double([[ord::get_db_block] getDbUnitsPerMicron]) }] \
    [expr { $cost / double([[ord::get_db_block] getDbUnitsPerMicron]) }] $gate]
  return [list $middle_x $middle_y]
}

# Points split into equal parts along their longer spread, one target each
proc split_targets { points parts } {
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set points [lsort -integer -index $axis $points]
  set count [llength $points]
  set targets {}
  for { set part 0 } { $part < $parts } { incr part } {
    set first [expr { $part * $count / $parts }]
    set last  [expr { max($first, ($part + 1) * $count / $parts - 1) }]
    set sum_x 0
    set sum_y 0
    foreach point [lrange $points $first $last] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set size [expr { $last - $first + 1 }]
    lappend targets [list [expr { $sum_x / $size }] [expr { $sum_y / $size }]]
  }
  return $targets
}

set scan_en [[$block findBTerm scan_en] getNet]
set mix $spare_mix
set with_flop $spare_flops
set made {}
set centres {}

# ----------------------------------------------------------------------------
# Dense groups
# ----------------------------------------------------------------------------
# The link units' cells and the solver's fetch-state registers, each split
# into three parts along their longer spread
set sites [list \
  link_tx u_lnk_tx. {^u_lnk_tx\.} 0 \
  link_rx u_lnk_rx. {^u_lnk_rx\.} 0 \
  solver  u_solver. {^u_solver\.(fetch_q|gave_up_q|giveup_q)} 1]

foreach {site unit pattern registers_only} $sites {
  set points {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp $pattern $name] && (!$registers_only || [is_register $inst]) } {
      lappend points [centre $inst]
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 864 "No cells match $pattern for the $site spares."
  }
  set index 0
  foreach target [split_targets $points $dense_per_site] {
    lappend centres [add_group ${site}_$index dense $target $unit]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Grid groups
# ----------------------------------------------------------------------------
# The band between the west and east macro columns, whose keep-outs are
# the instance blockages of macros on the core's side edges. A square
# pitch of the reach, or just under it, leaves no point of the band
# farther than the reach from a grid point.
set band_x0 [$core xMin]
set band_x1 [$core xMax]
foreach blockage [$block getBlockages] {
  set macro [$blockage getInstance]
  if { $macro == "NULL" } {
    continue
  }
  set box [$blockage getBBox]
  if { [$box xMin] <= [$core xMin] } {
    set band_x0 [expr { max($band_x0, [$box xMax]) }]
  } elseif { [$box xMax] >= [$core xMax] } {
    set band_x1 [expr { min($band_x1, [$box xMin]) }]
  }
}
set band_y0 [$core yMin]
set band_y1 [$core yMax]
set reach   [expr { round($spare_reach * $dbu) }]
set columns [expr { ($band_x1 - $band_x0 + $reach - 1) / $reach }]
set grid_rows [expr { ($band_y1 - $band_y0 + $reach - 1) / $reach }]
set pitch   [expr { max(($band_x1 - $band_x0) / $columns, ($band_y1 - $band_y0) / $grid_rows) }]
set grid_x0 [expr { $band_x0 + ($band_x1 - $band_x0 - ($columns - 1) * $pitch) / 2 }]
set grid_y0 [expr { $band_y0 + ($band_y1 - $band_y0 - ($grid_rows - 1) * $pitch) / 2 }]
puts "Spare grid: band [um $band_x0] to [um $band_x1] um, pitch [um $pitch] um, $columns columns by $grid_rows rows"

proc covered { boxes x y } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set skipped 0
for { set column 0 } { $column < $columns } { incr column } {
  for { set grid_row 0 } { $grid_row < $grid_rows } { incr grid_row } {
    set x [expr { $grid_x0 + $column * $pitch }]
    set y [expr { $grid_y0 + $grid_row * $pitch }]
    if { [covered $keep_out $x $y] } {
      incr skipped
      continue
    }
    lappend centres [add_group grid_${column}_${grid_row} grid [list $x $y]]
  }
}
puts "Spare grid: [expr { $columns * $grid_rows - $skipped }] groups, $skipped points skipped in keep-outs"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Registers in the pin channels of the macro columns lie outside the band
# and are reported apart, since no group may stand in a channel.
foreach place {band columns} {
  set worst($place) 0
  set worst_name($place) "-"
  set beyond($place) 0
  set registers($place) 0
}
foreach inst [$block getInsts] {
  if { ![is_register $inst] || [string match spare_* [$inst getName]] } {
    continue
  }
  lassign [centre $inst] x y
  set nearest -1
  foreach point $centres {
    set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
    if { $nearest < 0 || $distance < $nearest } {
      set nearest $distance
    }
  }
  set place [expr { $x >= $band_x0 && $x <= $band_x1 ? "band" : "columns" }]
  incr registers($place)
  if { $nearest > $reach } {
    incr beyond($place)
  }
  if { $nearest > $worst($place) } {
    set worst($place) $nearest
    set worst_name($place) [$inst getName]
  }
}
foreach place {band columns} {
  puts [format "Spare reach, %-7s %5d registers, worst %7s um (%s), %d beyond %s um" $place $registers($place) \
    [um $worst($place)] $worst_name($place) $beyond($place) [um $reach]]
}

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
set area 0.0
array set kinds {}
foreach inst $made {
  set master [$inst getMaster]
  set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  incr kinds([$master getName])
}
foreach master [lsort [array names kinds]] {
  puts [format "Spare cells %-22s %5d" $master $kinds($master)]
}
puts [format "Spare cells: %d in %d groups, %.1f um2" [llength $made] [llength $centres] $area]

global_connect
