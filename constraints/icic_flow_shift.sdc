# ============================================================================
# icic_flow_shift.sdc
# Layout constraints of the scan shift mode
# ============================================================================

# The timing round on the routed layout repairs shift hold against the
# sign-off constraints of the mode and the layout's SRAM margin.
source [file join [file dirname [info script]] icic_shift.sdc]
source [file join [file dirname [info script]] icic_sram_hold.sdc]
