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

# Synthesis reruns when the content of its inputs changes, not their dates
STAMPS := $(BUILD)/stamps

$(STAMPS)/synth.sha: FORCE
	@python3 scripts/stamp.py $@ $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk

$(NETLIST): $(STAMPS)/synth.sha
	$(run_synthesis)

.PHONY: FORCE
FORCE:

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

# ----------------------------------------------------------------------------
# Exchange DEF for sign-off
# ----------------------------------------------------------------------------
# The grid's generated vias are written as rectangles so that the sign-off
# reader takes the placed DEF.
PLACE_SIGNOFF_DEF = $(FLOW_RESULTS)/3_place_signoff.def

$(PLACE_SIGNOFF_DEF): $(FLOW_RESULTS)/3_place.def
	python3 flow/def_vias.py $< $@

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
SIGNOFF      ?= signoff
SIGNOFF_CFG  := signoff/icic.toml
CI_OUT       := $(BUILD)/signoff/ci

.PHONY: ci model-test function-check early-check equivalence-layout

# The last netlist of the layout flow against the RTL
equivalence-layout: $(FLOW_RESULTS)/3_place.odb
	$(call run_layout_equivalence,$(FLOW_RESULTS)/3_place.odb)

model-test:
	python3 -m pytest -q model

function-check:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/function

early-check: $(PLACE_SIGNOFF_DEF)
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(PLACE_SIGNOFF_DEF) -j 8 --out $(CI_OUT)/early

# ----------------------------------------------------------------------------
# Timing ECO on the routed design
# ----------------------------------------------------------------------------
# The round reads sign-off's own extraction of the routed layout, since the
# flow's nominal rules read the slow corner's setup optimistic. The
# extraction runs on a copy of the configuration that names 6_final.
ECO_EXTRACT     := $(BUILD)/signoff/eco_extract
ECO_EXTRACT_CFG := $(BUILD)/eco_extract.toml

.PHONY: eco-extract eco-layout

eco-extract: final
	sed 's#/7_eco\.#/6_final.#' $(SIGNOFF_CFG) > $(ECO_EXTRACT_CFG)
	$(SIGNOFF) run $(ECO_EXTRACT_CFG) --only parasitics -j 8 --out $(ECO_EXTRACT)

eco-layout: eco-extract
	$(MAKE) eco ECO_SPEF_DIR=$(ECO_EXTRACT)/parasitics

# The final layout against the checks that CI can afford: slack at every
# mode and corner, and the router's own rules, opens and shorts
route-check: eco-layout
	$(SIGNOFF) run $(SIGNOFF_CFG) --only slack,routing -j 8 --out $(CI_OUT)/route

ci: model-test function-check synth equivalence place place-check early-check route-check

# ----------------------------------------------------------------------------
# Sign-off: every check of the command, then the project's own scripts
# ----------------------------------------------------------------------------
include scripts/checks.mk

.PHONY: signoff route-check

signoff: eco-layout
	-$(SIGNOFF) run $(SIGNOFF_CFG) -j 12 --out $(BUILD)/signoff/icic
	$(MAKE) -k checks

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, netlist, SPEF and the SDC of both modes, and a Liberty view of
# each corner, each written in a session of its own so that one corner's
# delays never reach another's view.
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff

handoff: eco-layout
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_RESULTS)/7_eco.gds $(FLOW_RESULTS)/7_eco.spef $(HANDOFF_DIR)/
	cp constraints/icic_func.sdc constraints/icic_shift.sdc $(HANDOFF_DIR)/
	for corner in abstract slow typ fast; do \
	  HANDOFF_DB=$(FLOW_RESULTS)/7_eco.odb HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$$corner \
	  HANDOFF_SPEF=$(FLOW_RESULTS)/7_eco.spef HANDOFF_SDC=$(abspath constraints/icic_func.sdc) \
	    $(CHECK_PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 || exit 1; \
	done

