# ============================================================================
# scan_swap.tcl
# Flip-flops replaced by their scan twins
# ============================================================================

# The twins have two more pins than the flops, which swapMaster refuses, so
# each flop is rebuilt under its own name with its nets moved across. This
# runs before the grid is built, after which scan_replace crashes on this kit.
set block [ord::get_db_block]
set db    [ord::get_db]

set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_en [[$block findBTerm scan_en] getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Swap
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $twins $master_name] } {
    continue
  }
  set name [$inst getName]
  $inst rename "${name}__flop"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isSpecial] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  [$twin findITerm SCE] connect $scan_en
  incr swapped
}

# Flops left without a twin
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm CLK] != "NULL" && [$master findMTerm Q] != "NULL" && [$master findMTerm SCD] == "NULL" } {
    puts "Scan swap: no twin for [$inst getName] ([$master getName])"
    incr left
  }
}
puts "Scan swap: $swapped flops replaced, $left without a twin"
