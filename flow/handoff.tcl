# ============================================================================
# handoff.tcl
# Hand-off views of the routed block, one session each
# ============================================================================
# HANDOFF_DB is the routed database and HANDOFF_DIR the output folder.
# HANDOFF_STEP is "abstract" for the LEF and the netlists, "liberty" for
# the timing view of HANDOFF_MODE (func or shift) at HANDOFF_CORNER (slow,
# typ or fast), read with that corner's HANDOFF_SPEF and HANDOFF_SDC, or
# "sdc" for the constraints of that mode and corner as the timer resolves
# them, with the clock arrival at each reference pin that they name.

proc fail { message } {
  puts "handoff: FAIL: $message"
  exit 1
}

foreach name {HANDOFF_DB HANDOFF_DIR HANDOFF_STEP} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set db   $::env(HANDOFF_DB)
set out  $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# Replaces the writer's own first line by the project's banner
proc add_banner { file comment description } {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set lines [split $text "\n"]
  if { [string match "*generated-by*" [lindex $lines 0]] } {
    set lines [lrange $lines 1 end]
  }
  set rule [string repeat = 75]
  lassign $comment open middle close
  set banner [list "$open $rule" "$middle [file tail $file]" "$middle $description" "$middle $rule$close"]
  set handle [open $file w]
  puts -nonewline $handle [join [concat $banner $lines] "\n"]
  close $handle
}

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
if { $step eq "abstract" } {
  read_db $db
  write_abstract_lef -bloat_occupied_layers $out/icic.lef
  add_banner $out/icic.lef {# # ""} "Abstract of the routed block, written by flow/handoff.tcl"
  write_verilog $out/icic.v
  write_verilog -include_pwr_gnd $out/icic_pg.v
  exit 0
}
if { $step ni {liberty sdc} } {
  fail "step '$step' is none of abstract, liberty and sdc"
}

# ----------------------------------------------------------------------------
# One mode and corner
# ----------------------------------------------------------------------------
foreach name {HANDOFF_MODE HANDOFF_CORNER HANDOFF_SPEF HANDOFF_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# The SRAM views of the fast corner are the kit's -55 C ones.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C "1.08 V, 125 C"}
  typ  {typ_1p20V_25C   typ_1p20V_25C   "1.20 V, 25 C"}
  fast {fast_1p32V_m40C fast_1p32V_m55C "1.32 V, -40 C"}
}
if { ![dict exists $corners $corner] } {
  fail "corner '$corner' is none of [dict keys $corners]"
}
lassign [dict get $corners $corner] cell_corner macro_corner conditions

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $db
read_spef $::env(HANDOFF_SPEF)
if { ![sta::parasitics_annotated [sta::get_port_pin [get_ports clk_core]] [sta::cmd_scene]] } {
  fail "[file tail $::env(HANDOFF_SPEF)] does not belong to [file tail $db]"
}

# ----------------------------------------------------------------------------
# Resolved constraints and reference latencies
# ----------------------------------------------------------------------------
# The written constraints name the register that each port budget counts
# from. Its clock arrival, early and late, goes beside them.
if { $step eq "sdc" } {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  file mkdir $out/work
  set resolved $out/work/resolved_${mode}_$corner.sdc
  write_sdc -digits 6 $resolved

  set handle [open $resolved r]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
  close $handle
  set latency $out/work/latency_${mode}_$corner.txt
  set handle [open $latency w]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $name]]
    set arrivals [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
    if { [llength $arrivals] != 4 } {
      fail "no single rising clock arrival at $name: $text"
    }
    lassign $arrivals -> clock early late
    puts $handle "$name $clock $early $late"
  }
  close $handle
  exit 0
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The view is written from the constraints without the input driver lines,
# which would count the driving cell into every arc.
set handle [open $::env(HANDOFF_SDC) r]
set sdc_text [read $handle]
close $handle
set kept {}
foreach line [split $sdc_text "\n"] {
  if { ![string match "*set_driving_cell*" $line] } {
    lappend kept $line
  }
}
file mkdir $out/work
set plain $out/work/icic_${mode}_${corner}_nodriver.sdc
set handle [open $plain w]
puts $handle [join $kept "\n"]
close $handle

set ::clock_tree_built 1
read_sdc $plain

set lib $out/icic_${mode}_$corner.lib
write_timing_model -library_name icic_${mode}_$corner -cell_name icic $lib
add_banner $lib {/* "  " " */"} "[string totitle $mode]-mode timing at $conditions, from flow/handoff.tcl"
exit 0
