# ============================================================================
# place_repair.tcl
# Setup repair after placement and the exchange DEF
# ============================================================================

# The stock step loads the platform's wire values; the repair takes the
# project's, which follow the extraction.
source $::env(LAYER_PARASITICS_FILE)

# Setup repair, then legalize
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_design_area

write_def $::env(RESULTS_DIR)/3_place.def
