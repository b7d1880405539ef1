# ============================================================================
# icic_eco.toml
# Sign-off configuration of the functional ECO
# ============================================================================

include = "signoff/icic.limits.toml"
design  = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/icic_synth.v"
def   = "build/eco/layout/7_eco.def"
gds   = "build/eco/layout/7_eco.gds"

# ----------------------------------------------------------------------------
# Frozen base: the routed layout of release 1.0.1
# ----------------------------------------------------------------------------
# The patch removes the old gates of the changed ends' cones (removed_cells
# of the ECO's patch report), and the detailed placement after the edits
# shifts three tie cells of the RX FIFO macro by one to two sites. Every
# other cell of the base keeps its place.
[frozen]
start  = "build/flow/results/ihp-sg13g2/icic/base/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO on the routed base; the listed cells are removed by the patch or shifted by its placement"
except = [
    "_098076_", "_098077_", "_098123_", "_098124_", "_098125_", "_111325_",
    "_111339_", "_113936_", "_113938_", "_113939_", "_113940_", "_113941_",
    "_113942_", "_113943_", "_113944_", "_113945_", "_119925_", "_119926_",
    "_123231_", "_123233_", "_123234_", "_123236_", "_123237_", "_123239_",
    "_123240_", "_123241_", "_123397_", "_123418_", "_123419_", "_123420_",
    "_123421_", "_123422_", "_123426_", "_123427_", "_123428_", "_124358_",
    "_127227_", "_127228_", "_129234_", "_129803_", "_129804_", "_129805_",
    "_129806_", "_129807_", "_137984_", "_137986_", "_137987_", "_137989_",
    "_137990_", "_137992_", "_137993_", "_138382_", "_154575_", "_154576_",
    "_154577_", "_154578_", "_154579_", "_154580_", "_154581_", "_154582_",
    "_154583_", "_154584_", "_154585_", "_154586_", "_154752_", "_154754_",
    "_154816_", "_167006_", "_181785_", "_181787_", "_190577_", "fanout20771",
    "fanout20772", "load_slew21425", "rebuffer31007", "rebuffer31008",
    "u_rxfifo_ram.u_macro_885", "u_rxfifo_ram.u_macro_996", "u_rxfifo_ram.u_macro_1033",
]

# ----------------------------------------------------------------------------
# Change figures of the ECO
# ----------------------------------------------------------------------------
# Bounds from the change that the patch needs: 179 copied cone cells and 26
# repair buffers added, the 76 old cone cells removed, three tie cells
# moved, and the nets of those cells and of the 32 changed ends rerouted.
[[goal]]
figure = "cells_added"
max = 205

[[goal]]
figure = "cells_removed"
max = 76

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 567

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

[[crossing]]
scheme = "other"
from   = ["u_lnk_rx.fall_*"]
to     = ["scan_lockup_*"]
modes  = ["func"]
reason = "scan path only: the lockup latch after a falling-edge capture flop of the lanes or the frame feeds only the scan input of the next chain element, which scan_en = 0 deselects in func mode"

# ----------------------------------------------------------------------------
# Listed structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where the clock edge changes along a scan chain"

# ----------------------------------------------------------------------------
# Power and decks
# ----------------------------------------------------------------------------
[power]
workload = "+test=workload +cases=build/eco/src/tests/cases"

[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Hand-off views, committed against those that make handoff builds
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/icic.lef"
built     = "build/handoff/icic.lef"

[[rebuilt]]
committed = "views/icic_*.lib"
built     = "build/handoff/icic_*.lib"

[[rebuilt]]
committed = "views/icic_*.sdc"
built     = "build/handoff/icic_*.sdc"

[[rebuilt]]
committed = "views/link_skew.rst"
built     = "build/handoff/link_skew.rst"

[[rebuilt]]
committed = "views/idle_power.rst"
built     = "build/handoff/idle_power.rst"

[[rebuilt]]
committed = "views/macro_power.rst"
built     = "build/handoff/macro_power.rst"
