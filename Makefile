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
# Each round reads the project's own extraction of the routed layout at
# each corner (flow/extract.tcl, run by the final stage), which equals the
# sign-off extraction, since the router's own reads the resistance low.
# The first round repairs func mode with the layout's constraints; the
# second repairs hold in shift mode, whose input budgets on clk_core the
# layout's constraints do not hold, and its final report times func mode
# again on the new extraction.
FLOW_VARIANTS := $(FLOW_WORK)/results/ihp-sg13g2/icic

.PHONY: eco-layout

eco-layout: final
	$(MAKE) eco ECO_SPEF_DIR=$(FLOW_RESULTS)/extracted
	$(MAKE) eco ECO_VARIANT=eco_shift ECO_FROM=$(FLOW_VARIANTS)/eco/6_final.odb \
	  ECO_SPEF_DIR=$(FLOW_VARIANTS)/eco/extracted ECO_SDC_FILE=constraints/icic_shift.sdc ECO_REPAIR=hold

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

# The hand-off builds the views that sign-off compares with views/ and
# runs the link skew and power checks. The other project checks follow.
signoff: handoff
	-$(SIGNOFF) run $(SIGNOFF_CFG) -j 12 --out $(BUILD)/signoff/icic
	$(MAKE) -k check-clocks reset-check scan-shift

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The routed block as GDS, LEF, netlists, SPEF of each corner and the SDC of
# both modes, a Liberty view of each mode and corner, each written in a
# session of its own on that corner's extraction, and the link skew and idle
# power reports.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LAYOUT  ?= $(FLOW_RESULTS)/7_eco
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_BUILT   := icic.gds icic.v icic_pg.v $(foreach corner,$(HANDOFF_CORNERS),icic_$(corner).spef)
HANDOFF_TEXT    := icic.lef icic_func.sdc icic_shift.sdc link_skew.rst idle_power.rst \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),icic_$(mode)_$(corner).lib))

# HANDOFF_SPEF_slow, HANDOFF_SPEF_typ and HANDOFF_SPEF_fast may name a
# corner's SPEF of the layout. A corner left out is extracted.
handoff_spef = $(HANDOFF_DIR)/icic_$(1).spef

define handoff_parasitics
	$(if $(HANDOFF_SPEF_$(1)),cp $(HANDOFF_SPEF_$(1)) $(call handoff_spef,$(1)),$(call extract_corner,$(HANDOFF_LAYOUT).odb,$(1),$(call handoff_spef,$(1))))

endef

define handoff_liberty
	HANDOFF_STEP=liberty HANDOFF_DB=$(HANDOFF_LAYOUT).odb HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(call handoff_spef,$(2)) HANDOFF_SDC=constraints/icic_$(1).sdc \
	  $(CHECK_PNR) flow/handoff.tcl > $(HANDOFF_DIR)/log/liberty_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/log/liberty_$(1)_$(2).log; exit 1; }

endef

.PHONY: handoff

# The default layout is built first; one named on the command line is taken
# as it stands.
handoff: $(if $(filter command line,$(origin HANDOFF_LAYOUT)),,eco-layout)
	@test -f $(HANDOFF_LAYOUT).odb -a -f $(HANDOFF_LAYOUT).gds \
	  || { echo "handoff: no routed layout $(HANDOFF_LAYOUT).odb and .gds"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/log
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_parasitics,$(corner)))
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF_DIR)/icic.gds
	cp constraints/icic_func.sdc constraints/icic_shift.sdc $(HANDOFF_DIR)/
	HANDOFF_STEP=abstract HANDOFF_DB=$(HANDOFF_LAYOUT).odb HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(CHECK_PNR) flow/handoff.tcl > $(HANDOFF_DIR)/log/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/log/abstract.log; exit 1; }
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(mode),$(corner))))
	$(call run_link_skew,$(HANDOFF_LAYOUT).odb,$(call handoff_spef,slow),$(call handoff_spef,fast),$(HANDOFF_DIR)/link_skew.rst,keep)
	-$(call run_idle_power,$(HANDOFF_LAYOUT).odb,$(call handoff_spef,typ),$(HANDOFF_DIR)/power,$(HANDOFF_DIR)/idle_power.rst)
	grep -h '^Verdict' $(HANDOFF_DIR)/link_skew.rst $(HANDOFF_DIR)/idle_power.rst
	! grep -q 'FAIL' $(HANDOFF_DIR)/link_skew.*.log $(HANDOFF_DIR)/idle_power.rst

# The text views for commit and the list of every view's size and checksum.
# Sign-off compares views/ with a later hand-off, so only this target
# writes there.
.PHONY: views

views: handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT)) views/
	python3 scripts/manifest.py --built $(HANDOFF_DIR) --views views --out views/MANIFEST.rst \
	  $(HANDOFF_BUILT) $(HANDOFF_TEXT)
