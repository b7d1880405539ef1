# ============================================================================
# icic_func.sdc
# Functional mode constraints
# ============================================================================

set core_period    9.259
set link_period    37.037
set port_driver    sg13g2_buf_4

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core   -period $core_period [get_ports clk_core]
create_clock -name lnk_rx_clk -period $link_period [get_ports lnk_rx_clk]

# test_mode and scan_en are static in this mode. Holding them at 0 selects
# the partner's clock and the divided lane clock at the test clock muxes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Transmit lane clock mux, the only test clock mux in u_lnk_tx
set lane_mux {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *] {
    if {[regexp {^u_lnk_tx[./].*u_cell$} [get_full_name $cell]]} {
        lappend lane_mux $cell
    }
}
set lane_pin [get_pins -of_objects $lane_mux -filter "direction == output"]

# The lane clock is clk_core divided by 2 in the transmitter. It is created
# on the test clock mux output because a clock on the divider register's own
# output stops the clock tree builder.
create_generated_clock -name lnk_tx_clk_lane \
    -source [get_ports clk_core] -divide_by 2 $lane_pin

# The forwarded clock register loads the lane phase on each falling edge of
# the lane clock, so lnk_tx_clk rises on lane edge 2 and falls on lane edge 4
# (clk_core / 4).
create_generated_clock -name lnk_tx_clk \
    -source $lane_pin -master_clock lnk_tx_clk_lane -edges {2 4 6} \
    [get_ports lnk_tx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell $port_driver -pin X [all_inputs]

set_load 0.050 [get_ports lnk_tx_*]
set_load 0.020 [get_ports -filter "direction == output" car_*]
set_load 0.010 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Carrier and scan ports on clk_core
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

set core_inputs  [get_ports -filter "direction == input"  {car_* scan_in*}]
set core_outputs [get_ports -filter "direction == output" {car_* scan_out*}]

set_input_delay  {*}$core_edge -max 3.7 $core_inputs
set_input_delay  {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 4.6 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# ----------------------------------------------------------------------------
# Link receiver, both edges of lnk_rx_clk at its pin
# ----------------------------------------------------------------------------
set rx_lanes [get_ports {lnk_rx_d* lnk_rx_frame}]

set_input_delay -clock lnk_rx_clk -max 15.5185 $rx_lanes
set_input_delay -clock lnk_rx_clk -min 3.0     $rx_lanes
set_input_delay -clock lnk_rx_clk -max 15.5185 $rx_lanes -clock_fall -add_delay
set_input_delay -clock lnk_rx_clk -min 3.0     $rx_lanes -clock_fall -add_delay

# ----------------------------------------------------------------------------
# Link transmitter, both edges of the forwarded clock at its pin
# ----------------------------------------------------------------------------
set tx_lanes [get_ports {lnk_tx_d* lnk_tx_frame}]

set_output_delay -clock lnk_tx_clk -max 8.259  $tx_lanes
set_output_delay -clock lnk_tx_clk -min -8.259 $tx_lanes
set_output_delay -clock lnk_tx_clk -max 8.259  $tx_lanes -clock_fall -add_delay
set_output_delay -clock lnk_tx_clk -min -8.259 $tx_lanes -clock_fall -add_delay

# ----------------------------------------------------------------------------
# Crossings between lnk_rx_clk and clk_core
# ----------------------------------------------------------------------------
# The two clocks are asynchronous. Every path between them ends in a
# synchronizer (the RX FIFO Gray pointers and the Gray count of dropped
# words), so each is bound to one clk_core period and its hold check is
# dropped.
set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks lnk_rx_clk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency \
    -from [get_clocks clk_core] -to [get_clocks lnk_rx_clk]
set_false_path -hold -from [get_clocks lnk_rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks lnk_rx_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set reset_ports [get_ports {rst_n lnk_rx_rst_n}]

# Both resets are asserted asynchronously and released through reset
# synchronizers, so they have no input delay. Each keeps a bound of one
# clk_core period to the synchronizers, with no hold check.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
