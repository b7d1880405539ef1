# ============================================================================
# clear_map_avoid.txt
# Spares whose outputs the held wiring shuts in
# ============================================================================

# The router found no access point for these outputs with every other net
# held (DRT-0073 on the counter clear's first map).
spare_grid_2_4_o21ai_0
spare_grid_4_4_o21ai_0
spare_grid_2_1_mux2_0
spare_grid_3_3_mux2_0
