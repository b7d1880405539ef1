# ============================================================================
# config.mk
# Layout configuration of the ICI canceller
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = icic
export DESIGN_NICKNAME = icic
export PLATFORM        = ihp-sg13g2

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/icic_synth.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/icic_flow.sdc

# The top-level Makefile exports the kit's own technology LEF for synthesis.
# The layout takes the platform's, whose via rules sign-off reads.
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

# ----------------------------------------------------------------------------
# Kit views of the macros, two corners
# ----------------------------------------------------------------------------
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

export NUM_CORES = 4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die of 3,200 x 2,000 um with the core 10 um inside it, from 62%
# utilization of the placed cells and spares (specification, floorplan
# section)
export DIE_AREA  = 0 0 3200 2000
export CORE_AREA = 10 10 3190 1990

export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

export REMOVE_ABC_BUFFERS = 1

# Flops become their scan twins before the grid is built
export PRE_MACRO_PLACE_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/link_place.tcl

# Macro keep-outs in um, on edges without pins and on the pin edge. The
# stock macro placer, which only finds the macros fixed, adds none of its own.
export MACRO_HALO_SIDE  = 10
export MACRO_HALO_PINS  = 25
export MACRO_PLACE_HALO = 0 0

# Column order of the macros (macro_place.tcl) and the depth of the pin
# channel that serves one macro, in um
export MACRO_ARRANGEMENT    ?= nested
export MACRO_SINGLE_CHANNEL  = 65

# Rows are cut back to the side halo, and the SRAM read capture registers
# are fixed beside the macro pins
export TAPCELL_TCL      = $(FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/capture_place.tcl

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pins.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven global placement stays off: with the scan flops in, it left
# 0.4 ns less slack after repair.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.70

export SCAN_CHAIN_COUNT              = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pin_place.tcl

export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/link_place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The gates are held near the root, the bank gates at their registers, and
# the SRAM clock pins are built this far ahead of the registers, in ns.
# Timing repair waits for the constraints to be read again on the built
# tree.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export MACRO_CLOCK_AHEAD      = 1.1
export SKIP_CTS_REPAIR_TIMING = 1

# Tree plan (specification, clock tree section): clusters of eight sinks,
# the cell fanout limit, driven by the smallest buffer, and trunk buffers up
# to size 16 for the long trunks across the core. CTS_TOOL_ARGS adds the
# skew target and the early macro clocks in the router's own terms
# (tools/tools.mk).
#
# The tree builder puts its root cell at the root of every gated net as
# well as at clk_core, and sizes the upper levels of those subtrees with
# it. The root cell is therefore a size-8 buffer, and post_cts.tcl makes
# the one at the clk_core pin a size-16 buffer once the tree stands.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_LIST         = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_LEAF_BUF         = sg13g2_buf_2
export CTS_ROOT_BUF         = sg13g2_buf_8
export CLOCK_ROOT_BUF       = sg13g2_buf_16
export CTS_SKEW_TARGET      = 0.45
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets \
                              -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                              -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                              -buf_list {$(CTS_BUF_LIST)} -sink_clustering_buffer $(CTS_LEAF_BUF) \
                              -root_buf $(CTS_ROOT_BUF) $(CTS_TOOL_ARGS)

# Hold is repaired to the sign-off margin, and the SRAM inputs get 0.1 ns
# more through the layout's constraints (constraints/icic_sram_hold.sdc).
# The setup margin covers the spread of the estimates against the
# extraction at global route (0.08 ns, runs/rc_correlation.rst).
export HOLD_SLACK_MARGIN  = 0
export SETUP_SLACK_MARGIN = 0.1

# Slew and load repairs keep 10% of each limit in hand for the extracted
# wires. The repair after global routing keeps more (post_global_route.tcl).
export CAP_MARGIN  = 10
export SLEW_MARGIN = 10

# A timing report from an input that selects a clock ahead of its reference
# pin does not end, so the stock metrics stay off and the hooks report.
export SKIP_REPORT_METRICS = 1

# Wire values of the estimates, fitted to the kit's extraction rules, which
# sign-off extracts with (runs/rc_correlation.rst)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# Fillers only: the kit's decap cells break Metal1 spacing beside some cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
