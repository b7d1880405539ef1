# ============================================================================
# final.tcl
# Clock and slack report on extracted wires
# ============================================================================

source [file join [file dirname [info script]] clock_report.tcl]

report_clocks_and_slack 6_final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# Extraction per corner
# ----------------------------------------------------------------------------
# The router's own extraction reads about a fifth of the resistance that the
# kit's rules give. Each corner is therefore extracted again from the final
# DEF in OpenROAD, as sign-off extracts it, and the report is repeated on
# those files, which ECO_SPEF_DIR can also name. The constraints are read
# again because the port budgets follow the new clock arrivals.
set extract_script [file join [file dirname [info script]] extract.tcl]
set extract_dir $::env(RESULTS_DIR)/extracted
file mkdir $extract_dir
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/6_final.def
set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
foreach corner $::env(CORNERS) {
  set ::env(EXTRACT_CORNER) $corner
  set ::env(EXTRACT_SPEF) $extract_dir/${corner}_6_final.spef
  exec openroad -no_splash -no_init -threads 1 -exit $extract_script >& $::env(LOG_DIR)/6_extract_$corner.log
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}

set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
report_clocks_and_slack 6_final_extracted
report_check_types -max_slew -max_capacitance -max_fanout
