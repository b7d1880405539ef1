# ============================================================================
# Makefile
# Synthesis, equivalence and cell counts of the block
# ============================================================================

include tools/tools.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export TOP       := icic
export RTL_FILES := rtl/icic_pkg.sv $(filter-out rtl/icic_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FUNC  := constraints/icic_func.sdc

# The constraints source the port budget helper from the sign-off install.
export SIGNOFF_SDC_DIR ?= /opt/signoff

# ----------------------------------------------------------------------------
# Kit views, slow corner
# ----------------------------------------------------------------------------
PDK_ROOT         ?= /opt/pdk
CELLS_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS           := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export LIB_SLOW        := $(CELLS_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export TECH_LEF        := $(CELLS_DIR)/lef/sg13g2_tech.lef
export CELL_LEF        := $(CELLS_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS      := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
BUILD            := build
export SYNTH_DIR := $(BUILD)/synth
export SYNTH_THREADS
NETLIST          := $(SYNTH_DIR)/icic_synth.v

.PHONY: synth equivalence cells

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The array width is the RTL's default. NUM_MACS=N and SYNTH_DIR=DIR on the
# command line build another width for a trial.
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT)
	$(run_synthesis)

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlist with the RTL
# ----------------------------------------------------------------------------
equivalence: $(NETLIST)
	$(run_equivalence)

# ----------------------------------------------------------------------------
# Cells per unit
# ----------------------------------------------------------------------------
cells: $(NETLIST)
	python3 scripts/cell_count.py --netlist $(NETLIST) \
	    --liberty $(LIB_SLOW) $(MACRO_LIBS_SLOW) \
	    --output $(SYNTH_DIR)/cells.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
include flow/flow.mk
