# ============================================================================
# link_place.tcl
# Link port cells fenced into the link gap
# ============================================================================

# The registers that capture lnk_rx_* and launch lnk_tx_*, the buffers
# between them and the pins, and the receive clock mux sit in a fence at the
# foot of the gap between the FIFOs, so that data and forwarded clock see
# the same short wires. The fence excludes all other cells, so this runs
# twice: after the macros are placed, and again after global placement for
# the port buffers that the flow adds there.
set block [ord::get_db_block]

# Height of the fence above the core's south edge, in um
set fence_height 40.0

proc macro_box { unit } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" && [string match "${unit}?u_macro" [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 831 "No macro instance found for $unit."
}

proc cell_kind { inst } {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master findMTerm CLK] != "NULL" && [$master findMTerm Q] != "NULL" } {
    return register
  }
  if { [string match {*_buf_*} $name] || [string match {*_inv_*} $name] } {
    return buffer
  }
  if { [string match {*_mux2_*} $name] } {
    return mux
  }
  return other
}

# Cells from a port to the first register, mux or logic gate
proc port_cells { bterm } {
  set cells {}
  set nets [list [$bterm getNet]]
  set input [expr { [$bterm getIoType] == "INPUT" }]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { $input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if { $kind == "buffer" } {
        lappend cells $inst
        if { $input } {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] } {
              lappend nets [$out getNet]
            }
          }
        } else {
          lappend nets [[$inst findITerm A] getNet]
        }
      } elseif { $kind == "mux" || ($kind == "register" && ([[$iterm getMTerm] getName] == "D" || !$input)) } {
        lappend cells $inst
      }
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Fence
# ----------------------------------------------------------------------------
set region [$block findRegion link_ports]
if { $region == "NULL" } {
  set halo_side [expr { round($::env(MACRO_HALO_SIDE) * [$block getDbUnitsPerMicron]) }]
  set rx_fifo [macro_box u_rxfifo_ram]
  set tx_fifo [macro_box u_txfifo_ram]
  set x0 [expr { min([$rx_fifo xMax], [$tx_fifo xMax]) + $halo_side }]
  set x1 [expr { max([$rx_fifo xMin], [$tx_fifo xMin]) - $halo_side }]
  set y0 [[$block getCoreArea] yMin]
  set y1 [expr { $y0 + round($fence_height * [$block getDbUnitsPerMicron]) }]

  set region [odb::dbRegion_create $block link_ports]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  odb::dbGroup_create $region link_ports
}
set group [$block findGroup link_ports]

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
set added 0
foreach bterm [$block getBTerms] {
  if { ![string match {lnk_[rt]x_*} [$bterm getName]] || [$bterm getName] == "lnk_rx_rst_n" } {
    continue
  }
  foreach inst [port_cells $bterm] {
    if { [$inst getGroup] == "NULL" } {
      $group addInst $inst
      incr added
    }
  }
}
puts "Link ports: $added cells added, [llength [$group getInsts]] in the link gap fence"
