# ============================================================================
# icic_flow.sdc
# Layout constraints of the functional mode
# ============================================================================

# The layout repairs against the functional constraints with scan_en left
# free, so that the scan paths between clk_core registers are timed too and
# their hold is repaired with the rest. Sign-off reads the mode files, which
# hold scan_en in each mode.
source [file join [file dirname [info script]] icic_func.sdc]

unset_case_analysis [get_ports scan_en]

source [file join [file dirname [info script]] icic_sram_hold.sdc]
