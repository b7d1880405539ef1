# ICI canceller, one flat level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 220000                     # ceiling: twice the estimate of 110,000 cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.5                  # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on Metal5, TopMetal1 and TopMetal2

# Clocks, functional mode: clk_core 108 MHz, link clocks 27 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["lnk_rx_clk"]
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["lnk_tx_clk*"]             # clk_core / 4 and the other divided clocks of the transmitter
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 0.28]

# Scan shift at 25 MHz from the clk_core pin
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.28]

# Link receiver: data valid 3.0 ns either side of each lnk_rx_clk edge
[[timing.port]]
name = ["lnk_rx_d*", "lnk_rx_frame"]
modes = ["func"]
input_ns = [3.0, 15.5185]
against = "pin"
both_edges = true

# Link transmitter: lanes change 9.259 +- 1.0 ns after each lnk_tx_clk edge
[[timing.port]]
name = ["lnk_tx_d*", "lnk_tx_frame"]
modes = ["func"]
output_ns = [-8.259, 8.259]
against = "pin"
both_edges = true

# Carrier streams to and from the FFT and demapper neighbours
[[timing.port]]
name = ["car_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 4.6]

# Scan and other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 4.6]

# Every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["lnk_tx_*"]
load_ff = 50.0

[[timing.port]]
name = ["car_*"]
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and latency of the sustained workload at the shortest guard interval
[[goal]]
figure = "bench_symbol_cycles"
max = 56133

[[goal]]
figure = "bench_latency_cycles"
max = 59133

# Outline: the die that 62% utilization gives the frozen netlist, at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 6500000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
