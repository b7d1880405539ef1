# ============================================================================
# extract.tcl
# Wire extraction of a routed layout at one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# EXTRACT_DB names a database, or EXTRACT_DEF a layout with its EXTRACT_LEFS.
# Without either, the block already loaded is extracted. EXTRACT_CORNER is
# slow, typ or fast and EXTRACT_SPEF the file written. The script runs in
# OpenROAD itself, because the router has no adjust_rc and extracts with an
# engine of its own. The router's databases therefore come in as DEF.
foreach name {EXTRACT_CORNER EXTRACT_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "extract: $name is not set"
  }
}

set extract_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if { [info exists ::env(EXTRACT_RULES)] && $::env(EXTRACT_RULES) ne "" } {
  set extract_rules $::env(EXTRACT_RULES)
}

# Resistance and capacitance factors on the kit's typical rules. The slow
# and fast corners move every capacitance by 12% and keep the resistance.
set extract_factors {
  slow {1.00 1.12}
  typ  {1.00 1.00}
  fast {1.00 0.88}
}
if { ![dict exists $extract_factors $::env(EXTRACT_CORNER)] } {
  error "extract: corner '$::env(EXTRACT_CORNER)' is not slow, typ or fast"
}
lassign [dict get $extract_factors $::env(EXTRACT_CORNER)] extract_res extract_cap

# Resistance of one cut in ohms
set extract_cuts {
  Cont    22.0
  Via1    20.0
  Via2    20.0
  Via3    20.0
  Via4    20.0
  TopVia1  4.0
  TopVia2  2.2
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
if { [info exists ::env(EXTRACT_DB)] && $::env(EXTRACT_DB) ne "" } {
  read_db $::env(EXTRACT_DB)
} elseif { [info exists ::env(EXTRACT_DEF)] && $::env(EXTRACT_DEF) ne "" } {
  foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)
} elseif { [ord::get_db_block] eq "NULL" } {
  error "extract: no layout is loaded and neither EXTRACT_DB nor EXTRACT_DEF is set"
}

dict for {layer ohms} $extract_cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extract_rules
adjust_rc -res_factor $extract_res -cc_factor $extract_cap -gndc_factor $extract_cap
write_spef $::env(EXTRACT_SPEF)
