# ============================================================================
# tracks.tcl
# Routing tracks on the standard cells' grid
# ============================================================================

# The kit's own tracks miss the cells' pins. Metal1 to Metal5 take the site
# width (0.48) across and a ninth of the row (0.42) along, counted from the
# core's corner, where the first site starts.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set x_off  [expr { ([$core xMin] % round(0.48 * $dbu)) / double($dbu) }]
set y_off  [expr { ([$core yMin] % round(0.42 * $dbu)) / double($dbu) }]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_off -x_pitch 0.48 -y_offset $y_off -y_pitch 0.42
}

make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
