# ============================================================================
# place_image.tcl
# Placement picture from the exchange DEF
# ============================================================================

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros, blockages and pins: the supply wires would cover them, so
# they are dropped from this session's copy
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

save_image -resolution 2.0 $::env(IMAGE_FILE)
