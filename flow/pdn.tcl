# ============================================================================
# pdn.tcl
# Supply grid of the core and the SRAM macros
# ============================================================================

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The supply enters on the TopMetal2 straps at the west and east edges, which
# become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

# Each Metal5 strap lies centred on a rail of its own net, and the straps are
# 7 rows apart so that power and ground alternate. They stay under 1.4 um
# wide, because a wider Metal5 wire needs two cuts in every Via4, and the
# split stacks from the rails below land with one.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set row        [lindex [$block getRows] 0]
set row_index  [expr { ([lindex [$row getOrigin] 1] - [[$block getCoreArea] yMin]) / round(3.78 * $dbu) }]
set power_rail [expr { ($row_index + ([$row getOrient] == "R0")) % 2 }]
set rail_power [expr { $power_rail * 3.78 }]
set m5_width   1.2
set m5_offset  [expr { $rail_power + 2 * 3.78 - $m5_width / 2 }]

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width $m5_width -pitch 52.92 -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0  -pitch 50.0 -offset 12.5
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 50.0 -offset 12.5 -extend_to_boundary

# The stacks from the rails stay narrow. Full-width stacks fill Metal2 to
# Metal4 under every TopMetal1 strap, and along a rail under a Metal5 strap
# they form a wall across the core: global routing then came 139,000 tracks
# short, against 4,000 without. Those rails take single cuts every 5 um
# instead. They get no stacks to TopMetal1, and without this connection the
# grid stops with unrepaired channels.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal1 Metal5}    -split_cuts {Metal2 5.0 Metal3 5.0 Metal4 5.0}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
# The macros' supply pins run upright on Metal4: VDD! in the periphery
# along the pin edge (39 um deep), VDDARRAY! over the array. Metal5 straps
# every 15 um cross both and drop vias on each. The core grid keeps the
# side halo away from each macro, where no cell stands. Without it a rail's
# stack to a TopMetal1 strap that crosses a macro edge overlapped the
# macro grid's own vias to that strap.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo $::env(MACRO_HALO_SIDE)

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 4.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
