# ============================================================================
# icic_shift.sdc
# Scan shift mode constraints
# ============================================================================

set shift_period   40.0
set port_driver    sg13g2_buf_4

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period $shift_period [get_ports clk_core]

# Shift holds the test straps and both resets. test_mode selects clk_core at
# every test clock mux, opens every clock gate and makes each reset
# synchronizer pass its reset pin, so clk_core reaches every flop and no
# domain is reset while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports lnk_rx_rst_n]

# The tester holds the functional inputs static while the chains shift, so
# they are held here too and their paths carry no shift-mode check. Only
# the scan ports change in this mode.
set_case_analysis 0 [get_ports {car_in_data* car_in_valid car_out_ready}]
set_case_analysis 0 [get_ports {lnk_rx_clk lnk_rx_d* lnk_rx_frame}]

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
# Every port on clk_core
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

set shift_inputs  [all_inputs -no_clocks]
set shift_outputs [all_outputs]

set_input_delay  {*}$core_edge -max 10.0 $shift_inputs
set_input_delay  {*}$core_edge -min 0.0  $shift_inputs
set_output_delay {*}$core_edge -max 10.0 $shift_outputs
set_output_delay {*}$core_edge -min 0.0  $shift_outputs
