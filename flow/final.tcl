# ============================================================================
# final.tcl
# Clock and slack report on extracted wires
# ============================================================================

source [file join [file dirname [info script]] clock_report.tcl]

report_clocks_and_slack 6_final
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout
