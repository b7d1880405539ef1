# ============================================================================
# tapcell.tcl
# Rows cut back from the macros
# ============================================================================

# The kit has no tap or end cap cells. Rows stop at the side halo of each
# macro, where no cell may stand, so that the supply grid can keep the
# same distance from the macro.
cut_rows -halo_width_x $::env(MACRO_HALO_SIDE) -halo_width_y $::env(MACRO_HALO_SIDE)
