# ============================================================================
# post_global_route.tcl
# Load limits after timing repair, global route report
# ============================================================================

source [file join [file dirname [info script]] clock_report.tcl]

# This replaces the stock step's repair (SKIP_INCREMENTAL_REPAIR), whose hold
# repair also pads ends that meet the margin (924 cells on one layout).
# Timing repair adds buffers after the last repair of slew and load, and
# some of them drive within a few percent of their limit. Sign-off extracts
# the slow corner at maximum RC, about 11% over the nominal rules, which in
# turn read up to 9% over these global route estimates on the long nets
# that go round a band-edge macro, so loads keep 20% in hand here. The
# setup that the new buffers cost is won back in between, and the last
# pass catches the buffers of that repair.
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin $::env(SLEW_MARGIN)
estimate_parasitics -global_routing
repair_timing_helper {*}$::env(REPAIR_HOLD_OPTIONS)
repair_design -cap_margin 20 -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_limits.rpt
estimate_parasitics -global_routing

report_clocks_and_slack 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout
