# ============================================================================
# icic_1.3.1.toml
# Sign-off configuration of the counter clear
# ============================================================================

include = "signoff/icic.limits.toml"
design  = "$eco_design"
patience = 3

# The fault run of make eco-function-fault names its own copy
[vars]
eco_design = "build/eco/design.json"

# The patched RTL's synthesis and the metal-only change of release 1.3's
# routed layout, which keeps every cell, its place and the fill
[files]
synth = "build/eco/synth/icic_synth.v"
def   = "build/eco/metal/metal_eco.def"
gds   = "build/eco/metal/metal_eco.gds"

[frozen]
start  = "build/flow/results/ihp-sg13g2/icic/base/7_eco.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
# The change's wiring lies on Metal1 to Metal5 and Via1 to Via4, and the
# layers above them stay as they are.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the counter clear is made in metal and vias with spare cells of release 1.3"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/icic_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/icic_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_lnk_rx.wgray_q", "u_lnk_rx.rgray_q", "u_lnk_rx.dgray_q"]
reason = "Gray-coded RX FIFO write, read and drop-count pointers, each through a cell_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.sync_q", "u_lnk_rx.u_rx_rst_sync.sync_q"]
modes  = ["func"]
reason = "block reset, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["lnk_rx_rst_n"]
to     = ["u_lnk_rx.u_rx_rst_sync.sync_q", "u_lnk_rx.u_sync_flush.sync_q"]
modes  = ["func"]
reason = "receiver reset: a reset synchronizer in the lnk_rx_clk domain and a synchronized flush in clk_core"

# ----------------------------------------------------------------------------
# Targets of release 1.3.1
# ----------------------------------------------------------------------------
# Release 1.3's targets stand. A metal-only change adds, removes, moves and
# resizes no cell, since the clear uses placed spares as they are (block
# specification, section 13). The spare map (eco/counter_clear_map.txt,
# from scripts/clear_map.py) names 327 nets: 80 D nets cut at their flops,
# the write strobe, 4 address nets and the 2 inputs of the fifth, 17 new
# decode and clear nets, 80 cleared D nets, 62 nets inside the gate pairs
# and 81 tie nets of the used spares. No other net may be rerouted.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.70

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.001

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 72.3

[[goal]]
figure = "die_area_um2"
max = 6400000

[[goal]]
figure = "die_aspect"
min = 1.59
max = 1.61

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 327

[[goal]]
figure = "synth_cells"

# ----------------------------------------------------------------------------
# Power and decks
# ----------------------------------------------------------------------------
[power]
workload = "+test=workload"

[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Hand-off views of the change, against those that make eco-views builds
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/1.3.1/icic.lef"
built     = "build/eco/handoff/icic.lef"

[[rebuilt]]
committed = "views/1.3.1/icic_*.lib"
built     = "build/eco/handoff/icic_*.lib"

[[rebuilt]]
committed = "views/1.3.1/icic_*.sdc"
built     = "build/eco/handoff/icic_*.sdc"

[[rebuilt]]
committed = "views/1.3.1/link_skew.rst"
built     = "build/eco/handoff/link_skew.rst"

[[rebuilt]]
committed = "views/1.3.1/idle_power.rst"
built     = "build/eco/handoff/idle_power.rst"

[[rebuilt]]
committed = "views/1.3.1/macro_power.rst"
built     = "build/eco/handoff/macro_power.rst"
