# ============================================================================
# eco_patch.tcl
# Functional patch edits on the routed database
# ============================================================================
# scripts/eco_patch.py fills in the four lists below and writes the result
# as the patch that flow/eco.tcl sources.

set block [ord::get_db_block]
set db [ord::get_db]

# Copied cones: {net ...}, {{cell master {pin net ...}} ...}
set new_nets  {@NEW_NETS@}
set new_cells {@NEW_CELLS@}

foreach net $new_nets {
  odb::dbNet_create $block $net
}
foreach cell $new_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
}

# Ends that take the new logic: {{cell pin net} ...}
set ends {@ENDS@}

foreach end $ends {
  lassign $end name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net]
}

# Logic that reaches no end
set dead_cells {@DEAD_CELLS@}

foreach name $dead_cells {
  odb::dbInst_destroy [$block findInst $name]
}

# Copied cells at the middle of the placed cells that they join
proc eco_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
      lappend xs [lindex [$cell getLocation] 0]
      lappend ys [lindex [$cell getLocation] 1]
    }
  }
  if {![llength $xs]} {
    return 0
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  return 1
}

# A cell whose neighbours are all new waits for a later pass
set unplaced {}
foreach cell $new_cells {
  lappend unplaced [lindex $cell 0]
}
while {[llength $unplaced]} {
  set left {}
  foreach name $unplaced {
    if {![eco_place [$block findInst $name]]} {
      lappend left $name
    }
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco patch: cannot place $left"
  }
  set unplaced $left
}
