# ============================================================================
# rc.tcl
# Wire resistance and capacitance for estimates
# ============================================================================

# The values come from the kit's extraction of the routed design at the
# typical corner. Wire and via resistance are those of the extraction rules
# and the cuts. Capacitance is fitted to each net's global-route lengths per
# layer, or to its Steiner length, and then lowered by 9%, which brought the
# estimated endpoint slacks level with the extracted ones.

# ----------------------------------------------------------------------------
# Typical values
# ----------------------------------------------------------------------------
# Layers in kohm and pF per um. Metal1 carries no routing in this design,
# so it takes the Metal2 capacitance.
set rc_layers {
  Metal1  6.875e-04  1.335e-04
  Metal2  4.400e-04  1.335e-04
  Metal3  4.400e-04  1.478e-04
  Metal4  4.400e-04  1.283e-04
  Metal5  4.400e-04  1.282e-04
}

# Cuts in kohm
set rc_vias {
  Via1  2.00e-02
  Via2  2.00e-02
  Via3  2.00e-02
  Via4  2.00e-02
}

# Placement estimates in kohm and pF per um of Steiner length. The
# resistance is weighted by each net's capacitance, so it holds for the
# long nets that set the delay and not for the many short ones, whose vias
# dominate their resistance.
set rc_wires {
  signal  1.46e-03  1.475e-04
  clock   2.31e-03  1.193e-04
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The extraction's slow corner scales every capacitance by 1.12 and its fast
# corner by 0.88, and both keep the resistance. One set of values at the
# slow corner serves every corner, because values that differ by corner
# make the router estimate from gcell centers, which read the slow setup
# 0.4 ns late. At the fast corner the higher capacitance moves the hold
# slacks by under 0.01 ns on average.
set rc_cap_factor 1.12

foreach {layer resistance capacitance} $rc_layers {
  set_layer_rc -layer $layer -resistance $resistance \
    -capacitance [expr { $capacitance * $rc_cap_factor }]
}
foreach {via resistance} $rc_vias {
  set_layer_rc -via $via -resistance $resistance
}
foreach {use resistance capacitance} $rc_wires {
  set_wire_rc -$use -resistance $resistance \
    -capacitance [expr { $capacitance * $rc_cap_factor }]
}
