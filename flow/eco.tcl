# ============================================================================
# eco.tcl
# Setup, hold and load repair on the routed design
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_report.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)

proc eco_slack_summary { label } {
  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]
  }
  puts [format "ECO %-12s setup WNS %7.3f TNS %8.3f ends %4d   hold WNS %7.3f TNS %8.3f ends %4d" $label {*}$figures]
}

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------
# The route estimate is set first so that nets the repair touches are
# estimated again. Every other net then takes the extracted values, one file
# a corner where sign-off has extracted them, else from the kit's rules.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing

set spef_dir [expr { [info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "" }]
if { $spef_dir ne "" } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [lindex [glob $spef_dir/${corner}_*.spef] 0]
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/7_eco_start.spef
  read_spef $::env(RESULTS_DIR)/7_eco_start.spef
}

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read once the extracted wires are in.
set ::clock_tree_built 1
source $::env(ECO_SDC)

eco_slack_summary start
report_clocks_and_slack 7_eco_start
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# Snapshot of cells and connections
# ----------------------------------------------------------------------------
set block [ord::get_db_block]

proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

array set old_master {}
array set old_location {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old_master($name) [[$inst getMaster] getName]
  set old_location($name) [$inst getLocation]
}

array set old_net {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set old_net([$net getName]) [net_signature $net]
}

# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------
# ECO_PATCH names the edits of scripts/eco_patch.py: copied cones, ends
# connected to them and logic that reaches no end. The repairs below then
# treat the new cells as any other.
if { [info exists ::env(ECO_PATCH)] && $::env(ECO_PATCH) ne "" } {
  source $::env(ECO_PATCH)
  global_connect
  eco_slack_summary patch
  report_clocks_and_slack 7_eco_patch
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
# Loads keep the same margin as the flow's own repairs, so the pin that
# sign-off read at its 300 fF limit gets a stronger driver or a buffer.
# A hold round (ECO_REPAIR = hold) in a mode of its own leaves loads and
# setup to the round of the layout's constraints.
set eco_repair [expr { [info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "all" }]
if { $eco_repair ni {all hold} } {
  error "eco: ECO_REPAIR '$eco_repair' is neither all nor hold"
}
if { $eco_repair eq "all" } {
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  eco_slack_summary design

  # The margins are the ECO's own (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN), since
  # every net but the rerouted ones is timed on extracted wires.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  eco_slack_summary setup
}

# Hold repair runs only where an end misses its margin, because the repair
# also pads ends that already meet it (240 buffers on this design).
if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_MARGIN) } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  eco_slack_summary hold
}

if { $eco_repair eq "all" } {
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  eco_slack_summary final_design
}

# ----------------------------------------------------------------------------
# Legalize the changed cells
# ----------------------------------------------------------------------------
# Unchanged cells are locked so that only new and resized ones move.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists old_master($name)] } {
    incr added
    continue
  }
  if { $old_master($name) ne [[$inst getMaster] getName] } {
    incr resized
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
foreach name [array names old_master] {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
puts "ECO cells: $added added, $resized resized, $removed removed"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists old_master($name)]
       && $old_master($name) eq [[$inst getMaster] getName]
       && $old_location($name) eq [$inst getLocation] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![info exists old_net($name)] || $old_net($name) ne [net_signature $net] } {
    dict set touched $name $net
  }
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO nets: [dict size $touched] touched, $destroyed wires removed"

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antenna.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# After a round in another mode, the final stage times the layout's own
# constraints again, which the stage finds beside the database.
if { $eco_repair eq "all" } {
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  set sdc_file [open $::env(RESULTS_DIR)/6_1_fill.sdc w]
  puts $sdc_file "set ::clock_tree_built 1"
  puts $sdc_file "source [file normalize $::env(RESULTS_DIR)/1_2_yosys.sdc]"
  close $sdc_file
}
