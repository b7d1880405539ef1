# ============================================================================
# icic_sram_hold.sdc
# Layout hold margin at the SRAM inputs
# ============================================================================

# Hold into the SRAMs needs 0.1 ns more than the sign-off margin at the
# fast corner, so their clock pins get that much more hold uncertainty.
# Every other end is repaired to the sign-off margin alone.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_uncertainty -setup 0.28 $sram_clock_pins
set_clock_uncertainty -hold  0.15 $sram_clock_pins
