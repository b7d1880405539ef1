# ============================================================================
# handoff.tcl
# Hand-off views of the routed block, one corner a session
# ============================================================================
# HANDOFF_DB is the routed database, HANDOFF_DIR the output folder and
# HANDOFF_CORNER the corner of this session (slow, typ or fast), or "abstract"
# for the LEF, netlist and constraints.

set db     $::env(HANDOFF_DB)
set out    $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# ----------------------------------------------------------------------------
# Views that need no corner
# ----------------------------------------------------------------------------
if { $corner eq "abstract" } {
  read_db $db
  write_abstract_lef -bloat_occupied_layers $out/icic.lef
  write_verilog $out/icic.v
  exit
}

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------
# The SRAM views of the fast corner are the kit's -55 C ones.
set names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $names $corner] cells macro_corner

read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $db
read_spef $::env(HANDOFF_SPEF)

# The views are written from the constraints without the input driver
# lines, which would count the driving cell into every arc.
set ::clock_tree_built 1
set sdc_text [read [open $::env(HANDOFF_SDC)]]
set kept {}
foreach line [split $sdc_text "\n"] {
  if { ![string match "*set_driving_cell*" $line] } {
    lappend kept $line
  }
}
set plain [file join $out icic_func_nodriver.sdc]
set handle [open $plain w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $plain

write_timing_model -library_name icic_$corner $out/icic_$corner.lib
