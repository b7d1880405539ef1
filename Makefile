# ============================================================================
# Makefile
# Build, layout, ECO, hand-off and sign-off of the block
# ============================================================================

include tools/tools.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export TOP       := icic
RTL_DIR          ?= rtl
export RTL_FILES := $(RTL_DIR)/icic_pkg.sv $(filter-out $(RTL_DIR)/icic_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FUNC  := constraints/icic_func.sdc

# The constraints source the port budget helper from the sign-off install.
export SIGNOFF_SDC_DIR ?= /opt/signoff

# ----------------------------------------------------------------------------
# Kit views, slow corner
# ----------------------------------------------------------------------------
# Kit and flow installs of this machine, unless the environment names others
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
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
$(SYNTH_DIR)/inputs.sha: FORCE
	@python3 scripts/stamp.py $@ $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(run_synthesis)

# The layout names the netlist by its absolute path
ifneq ($(abspath $(NETLIST)),$(NETLIST))
$(abspath $(NETLIST)): $(NETLIST) ;
endif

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

.PHONY: eco-layout flow-layout

# A layout of this netlist from the floorplan on, with both ECO rounds. The
# release's layout is eco-layout below.
flow-layout: final
	$(MAKE) eco ECO_SPEF_DIR=$(FLOW_RESULTS)/extracted
	$(MAKE) eco ECO_VARIANT=eco_shift ECO_FROM=$(FLOW_VARIANTS)/eco/6_final.odb \
	  ECO_SPEF_DIR=$(FLOW_VARIANTS)/eco/extracted ECO_SDC_FILE=constraints/icic_shift.sdc ECO_REPAIR=hold

# ----------------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------------
# The sources in rtl/, tb/, model/ and tests/ are those of release 1.0.1,
# and synth with flow-layout rebuilds its routed layout, the ECO's base.
# Each later release's change of RTL, testbench, cases generator and model
# is a patch under eco/. The patches are applied in order to a copy of the
# sources, whose synthesis the ECO carries into the base's routed layout.
# ECO_PATCHES ending at eco/release_1.1.patch rebuilds release 1.1.
ECO_PATCHES ?= eco/release_1.1.patch eco/release_1.1.1.patch
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH)/icic_synth.v
ECO_LAYOUT  := $(abspath $(ECO_DIR)/layout)/7_eco
ECO_SOURCES := rtl tb model tests/gen_cases.py design.json

BASE_LAYOUT  = $(FLOW_RESULTS)/7_eco
BASE_SUMS   := eco/base_1.0.1.sha256
ECO_FN_DIR  := $(ECO_DIR)/function

.PHONY: eco-sources eco-synth eco-equivalence eco-function eco-report eco-layout

# Patched copy of the sources, with its cases generated again and a design
# description whose paths lead into the copy
$(ECO_DIR)/sources.sha: FORCE
	@python3 scripts/stamp.py $@ $(ECO_PATCHES) scripts/eco_design.py \
	  $(sort $(shell find $(ECO_SOURCES) -type f -not -path '*__pycache__*'))

$(ECO_DESIGN): $(ECO_DIR)/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	tar -c --exclude=__pycache__ $(ECO_SOURCES) | tar -x -C $(ECO_SRC)
	$(foreach patch,$(ECO_PATCHES),patch -p1 -s -d $(ECO_SRC) < $(patch) || exit 1;)
	cd $(ECO_SRC) && python3 tests/gen_cases.py > ../cases.log 2>&1 || { tail -5 ../cases.log; exit 1; }
	python3 scripts/eco_design.py --source $(ECO_SRC) --out $@

eco-sources: $(ECO_DESIGN)

# Synthesis of the patched RTL, redone when its content changes. The call
# below builds it as its own $(NETLIST).
ifneq ($(abspath $(SYNTH_DIR)),$(abspath $(ECO_SYNTH)))
$(ECO_NETLIST): $(ECO_DESIGN) FORCE
	$(MAKE) --no-print-directory synth RTL_DIR=$(ECO_SRC)/rtl SYNTH_DIR=$(ECO_SYNTH)
endif

eco-synth: $(ECO_NETLIST)

eco-equivalence: $(ECO_NETLIST)
	$(MAKE) --no-print-directory equivalence RTL_DIR=$(ECO_SRC)/rtl SYNTH_DIR=$(ECO_SYNTH)

# The base layout is built here when it is missing. Its routed DEF and
# netlist must equal those of release 1.0.1 before any edit is made.
$(BASE_LAYOUT).odb:
	$(MAKE) --no-print-directory synth flow-layout

# $(1) a file of the rebuilt base, $(2) its name in the checksum list
base_digest = grep -q "^$$(sha256sum < $(1) | cut -d' ' -f1)  $(2)$$" $(BASE_SUMS) \
	|| { echo "release base: $(1) differs from release 1.0.1's $(2)"; exit 1; }

# The edits, from the base's synthesis, the patched RTL's and the base's
# routed netlist
$(ECO_FN_DIR)/patch.tcl: $(BASE_LAYOUT).odb $(NETLIST) $(ECO_NETLIST) scripts/eco_patch.py scripts/eco_patch.tcl
	mkdir -p $(ECO_FN_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(BASE_LAYOUT).odb $(abspath $(ECO_FN_DIR))/base.v > $(ECO_FN_DIR)/base_netlist.tcl
	$(CHECK_PNR) $(ECO_FN_DIR)/base_netlist.tcl > $(ECO_FN_DIR)/base_netlist.log 2>&1
	$(call base_digest,$(BASE_LAYOUT).def,7_eco.def)
	$(call base_digest,$(ECO_FN_DIR)/base.v,icic.v)
	python3 scripts/eco_patch.py --old $(NETLIST) --new $(ECO_NETLIST) \
	  --routed $(ECO_FN_DIR)/base.v --liberty $(LIB_SLOW) $(MACRO_LIBS_SLOW) \
	  --template scripts/eco_patch.tcl --tcl $@ --report $(ECO_FN_DIR)/patch.json

# The edits and a repair round on the routed base, then a shift-mode hold
# round as in the base flow. The result is installed as $(ECO_LAYOUT).
$(ECO_LAYOUT).odb: $(ECO_FN_DIR)/patch.tcl
	mkdir -p $(dir $(ECO_LAYOUT))
	$(MAKE) eco ECO_VARIANT=eco_function ECO_FROM=$(BASE_LAYOUT).odb \
	  ECO_SPEF_DIR=$(FLOW_VARIANTS)/eco_shift/extracted ECO_PATCH=$(ECO_FN_DIR)/patch.tcl \
	  ECO_INSTALL=$(FLOW_VARIANTS)/eco_function/7_eco
	$(MAKE) eco ECO_VARIANT=eco_function_shift ECO_FROM=$(FLOW_VARIANTS)/eco_function/6_final.odb \
	  ECO_SPEF_DIR=$(FLOW_VARIANTS)/eco_function/extracted ECO_SDC_FILE=constraints/icic_shift.sdc ECO_REPAIR=hold \
	  ECO_INSTALL=$(ECO_LAYOUT)
	$(MAKE) eco-report

eco-function: $(ECO_LAYOUT).odb

# The change against the base: cells, nets, and the slack of the changed
# ends before and after at the slow (setup) and fast (hold) corners
eco_slack = ECO_SLACK_DB=$(1).odb ECO_SLACK_SPEF=$(2) ECO_SLACK_CORNER=$(3) ECO_SLACK_ENDS=$(ECO_FN_DIR)/ends.txt \
	ECO_SLACK_SDC=$(FLOW_RESULTS)/1_2_yosys.sdc ECO_SLACK_REPORT=$(ECO_FN_DIR)/slack_$(4)_$(3).txt \
	$(CHECK_PNR) flow/eco_slack.tcl > $(ECO_FN_DIR)/slack_$(4)_$(3).log 2>&1 || { tail -5 $(ECO_FN_DIR)/slack_$(4)_$(3).log; exit 1; }

eco-report:
	python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['changed_ends']))" $(ECO_FN_DIR)/patch.json > $(ECO_FN_DIR)/ends.txt
	$(call eco_slack,$(BASE_LAYOUT),$(wildcard $(FLOW_VARIANTS)/eco_shift/extracted/slow_*.spef),slow,before)
	$(call eco_slack,$(BASE_LAYOUT),$(wildcard $(FLOW_VARIANTS)/eco_shift/extracted/fast_*.spef),fast,before)
	$(call eco_slack,$(ECO_LAYOUT),$(wildcard $(FLOW_VARIANTS)/eco_function_shift/extracted/slow_*.spef),slow,after)
	$(call eco_slack,$(ECO_LAYOUT),$(wildcard $(FLOW_VARIANTS)/eco_function_shift/extracted/fast_*.spef),fast,after)
	cat $(ECO_FN_DIR)/slack_before_slow.txt $(ECO_FN_DIR)/slack_before_fast.txt > $(ECO_FN_DIR)/slack_before.txt
	cat $(ECO_FN_DIR)/slack_after_slow.txt $(ECO_FN_DIR)/slack_after_fast.txt > $(ECO_FN_DIR)/slack_after.txt
	python3 scripts/eco_report.py --base $(BASE_LAYOUT).def --eco $(ECO_LAYOUT).def \
	  --patch $(ECO_FN_DIR)/patch.json --slack $(ECO_FN_DIR)/slack_before.txt $(ECO_FN_DIR)/slack_after.txt \
	  --liberty $(LIB_SLOW) $(MACRO_LIBS_SLOW) \
	  --out $(ECO_FN_DIR)/report.json

# The release's layout
eco-layout: eco-function

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# signoff/icic.toml is the configuration of the frozen design, release
# 1.0.1, and signoff/icic_eco.toml that of the ECO, which is the delivered
# design.
SIGNOFF      ?= signoff
BASE_CFG     := signoff/icic.toml
SIGNOFF_CFG  := signoff/icic_eco.toml
CI_OUT       := $(BUILD)/signoff/ci

.PHONY: ci model-test function-check early-check equivalence-layout equivalence-layout-fault place-check-fault

model-test: $(ECO_DESIGN)
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model

function-check: $(ECO_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/function

# The early checks on the base's placement, which the ECO keeps, written
# with plain vias for the sign-off reader
early-check: $(BASE_LAYOUT).odb
	mkdir -p $(PLACE_CHECKS)
	python3 flow/def_vias.py $(PLACE_DEF) $(PLACE_CHECKS)/3_place_signoff.def
	$(SIGNOFF) run $(BASE_CFG) --early $(PLACE_CHECKS)/3_place_signoff.def -j 8 --out $(CI_OUT)/early

place-check: $(BASE_LAYOUT).odb

# The placement check on a copy with one macro moved 30 um east, away from
# its own keep-out, which must fail on the macro items
PLACE_FAULT_MACRO ?= u_gs_a1.u_macro
PLACE_FAULT_DX    ?= 30

place-check-fault: $(BASE_LAYOUT).odb
	mkdir -p $(PLACE_CHECKS)
	python3 scripts/move_macro.py $(PLACE_DEF) $(PLACE_CHECKS)/3_place_moved.def --component $(PLACE_FAULT_MACRO) --dx $(PLACE_FAULT_DX)
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) --limits signoff/icic.limits.toml \
	  --def $(PLACE_CHECKS)/3_place_moved.def --scan-def $(PLACE_SCAN_DEF) > $(PLACE_CHECKS)/moved.log 2>&1; \
	  status=$$?; cat $(PLACE_CHECKS)/moved.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  macro' $(PLACE_CHECKS)/moved.log; then \
	    echo "place-check-fault: PASS, the moved macro fails"; \
	  else \
	    echo "place-check-fault: FAIL, exit $$status without a failing macro item"; exit 1; \
	  fi

# The delivered layout's netlist against the synthesis of the patched RTL,
# the second step after eco-equivalence. EQ_LAYOUT takes a database (.odb)
# or a netlist (.v).
EQ_LAYOUT ?= $(ECO_LAYOUT).odb
EQ_SYNTH  ?= $(ECO_NETLIST)

equivalence-layout: $(ECO_LAYOUT).odb
	$(call run_layout_equivalence,$(EQ_LAYOUT),$(EQ_SYNTH))

# One AND2 in the data cone of an output register turned into an OR2,
# which the proof must find
EQ_FAULT_REGISTER ?= u_out\.car_out_data

equivalence-layout-fault: $(ECO_LAYOUT).odb
	$(call run_layout_equivalence_fault,$(EQ_LAYOUT),$(EQ_SYNTH),$(EQ_FAULT_REGISTER))

# The final layout against the checks that CI can afford: slack at every
# mode and corner, and the router's own rules, opens and shorts
route-check: eco-layout
	$(SIGNOFF) run $(SIGNOFF_CFG) --only slack,routing -j 8 --out $(CI_OUT)/route

# The base's placement gets the early and floorplan checks, and the
# delivered layout the route checks and both steps of equivalence.
ci: model-test function-check early-check place-check eco-equivalence route-check route-wire-check equivalence-layout

# ----------------------------------------------------------------------------
# Sign-off: every check of the command, then the project's own checks
# ----------------------------------------------------------------------------
include scripts/checks.mk

# Proofs that two surviving mutants change no output
include formal/formal.mk

.PHONY: signoff route-check

# Every check runs, whatever an earlier one gave. The target fails unless
# the command ends SIGNOFF PASS and each project check passes. SIGNOFF_ONLY
# names groups or checks for a partial run, which can't pass, and
# SIGNOFF_ARGS adds options such as --record.
SIGNOFF_OUT  := $(BUILD)/signoff/icic_eco
SIGNOFF_ONLY ?=
SIGNOFF_ARGS ?=

signoff: handoff-build
	@mkdir -p $(SIGNOFF_OUT).log.d; status=0; \
	{ $(SIGNOFF) run $(SIGNOFF_CFG) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) $(SIGNOFF_ARGS) -j 12 --out $(SIGNOFF_OUT); \
	  echo $$? > $(SIGNOFF_OUT).log.d/status; } 2>&1 | tee $(SIGNOFF_OUT).log.d/signoff.log; \
	verdict=$$(tail -n 1 $(SIGNOFF_OUT).log.d/signoff.log); \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	python3 scripts/check_verdicts.py $(HANDOFF_DIR)/link_skew.rst slow fast || { status=1; echo "link skew: FAIL"; }; \
	grep -h '^Verdict' $(HANDOFF_DIR)/idle_power.rst; \
	grep -q '^Verdict: PASS' $(HANDOFF_DIR)/idle_power.rst || { status=1; echo "idle power: FAIL"; }; \
	$(MAKE) --no-print-directory -k check-clocks reset-check scan-shift route-wire-check handoff-sdc-check || status=1; \
	echo "sign-off command: $$verdict"; \
	if [ $$status -eq 0 ]; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The routed block as GDS, LEF, netlists, SPEF of each corner and the SDC of
# both modes, a Liberty view of each mode and corner, each written in a
# session of its own on that corner's extraction, and the link skew and idle
# power reports.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LAYOUT  ?= $(ECO_LAYOUT)
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_BUILT   := icic.gds icic.v icic_pg.v $(foreach corner,$(HANDOFF_CORNERS),icic_$(corner).spef)
HANDOFF_TEXT    := icic.lef icic_func.sdc icic_shift.sdc link_skew.rst idle_power.rst macro_power.rst \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),icic_$(mode)_$(corner).lib))

# HANDOFF_SPEF_slow, HANDOFF_SPEF_typ and HANDOFF_SPEF_fast may name a
# corner's SPEF of the layout. A corner left out is extracted.
handoff_spef = $(HANDOFF_DIR)/icic_$(1).spef

define handoff_parasitics
	$(if $(HANDOFF_SPEF_$(1)),cp $(HANDOFF_SPEF_$(1)) $(call handoff_spef,$(1)),$(call extract_corner,$(HANDOFF_LAYOUT).odb,$(1),$(call handoff_spef,$(1))))

endef

# One session of flow/handoff.tcl: $(1) step (liberty or sdc), $(2) mode, $(3) corner
define handoff_session
	HANDOFF_STEP=$(1) HANDOFF_DB=$(HANDOFF_LAYOUT).odb HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SPEF=$(call handoff_spef,$(3)) HANDOFF_SDC=constraints/icic_$(2).sdc \
	  $(CHECK_PNR) flow/handoff.tcl > $(HANDOFF_DIR)/log/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/log/$(1)_$(2)_$(3).log; exit 1; }

endef

# The hand-off SDC of a mode, written from the constraints that each
# corner's session resolved
define handoff_sdc
	python3 scripts/handoff_sdc.py --mode $(1) --work $(HANDOFF_DIR)/work --out $(HANDOFF_DIR)/icic_$(1).sdc

endef

.PHONY: handoff handoff-build

# The default layout is built first; one named on the command line is taken
# as it stands. handoff-build leaves the verdicts of the link skew and
# power reports to its caller.
handoff: handoff-build
	grep -h '^Verdict' $(HANDOFF_DIR)/link_skew.rst $(HANDOFF_DIR)/idle_power.rst
	python3 scripts/check_verdicts.py $(HANDOFF_DIR)/link_skew.rst slow fast
	grep -q '^Verdict: PASS' $(HANDOFF_DIR)/idle_power.rst

handoff-build: $(if $(filter command line,$(origin HANDOFF_LAYOUT)),,eco-layout)
	@test -f $(HANDOFF_LAYOUT).odb -a -f $(HANDOFF_LAYOUT).gds \
	  || { echo "handoff: no routed layout $(HANDOFF_LAYOUT).odb and .gds"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/log
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_parasitics,$(corner)))
	cp $(HANDOFF_LAYOUT).gds $(HANDOFF_DIR)/icic.gds
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,sdc,$(mode),$(corner))))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(mode)))
	HANDOFF_STEP=abstract HANDOFF_DB=$(HANDOFF_LAYOUT).odb HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(CHECK_PNR) flow/handoff.tcl > $(HANDOFF_DIR)/log/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/log/abstract.log; exit 1; }
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,liberty,$(mode),$(corner))))
	-$(call run_link_skew,$(HANDOFF_LAYOUT).odb,$(call handoff_spef,slow),$(call handoff_spef,fast),$(HANDOFF_DIR)/link_skew.rst,keep)
	-$(call run_idle_power,$(HANDOFF_LAYOUT).odb,$(call handoff_spef,typ),$(HANDOFF_DIR)/power,$(HANDOFF_DIR)/idle_power.rst)
	$(call run_macro_power,$(HANDOFF_DIR)/icic.v,$(notdir $(HANDOFF_LAYOUT)).odb,$(HANDOFF_DIR)/macro_power,$(HANDOFF_DIR)/macro_power.rst)

# The text views for commit and the list of every view's size and checksum.
# Sign-off compares views/ with a later hand-off, so only this target
# writes there.
.PHONY: views

views: handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT)) views/
	python3 scripts/manifest.py --built $(HANDOFF_DIR) --views views --out views/MANIFEST.rst \
	  $(HANDOFF_BUILT) $(HANDOFF_TEXT)

# Generated tables of doc/integration.rst from the views and run records
.PHONY: integration-tables
INTEGRATION_RUN ?=
integration-tables:
	python3 scripts/integration_tables.py $(if $(INTEGRATION_RUN),--run $(INTEGRATION_RUN)) --out doc/integration_tables.rst

# ----------------------------------------------------------------------------
# Hand-off SDC at the block's top and under a hierarchy
# ----------------------------------------------------------------------------
# Each view is timed on the hand-off netlist and parasitics, at its top and
# as u_core/u_blk of tests/handoff/chip.v, against the project's own
# constraints at the top. SDC_CHECK_VIEWS names the folder of the views.
SDC_CHECK_VIEWS   ?= $(HANDOFF_DIR)
SDC_CHECK_DIR     := $(BUILD)/checks/handoff_sdc
SDC_CHECK_CORNERS := slow typ fast

sdc_check_session = SDC_CHECK_KIND=$(1) SDC_CHECK_CORNER=$(3) SDC_CHECK_SDC=$(4) SDC_CHECK_NETLIST=$(HANDOFF_DIR)/icic.v \
	SDC_CHECK_DRIVERS=$(if $(filter bare hier chip,$(5)),0,1) \
	SDC_CHECK_SPEF=$(call handoff_spef,$(3)) SDC_CHECK_WRAPPER=tests/handoff/chip.v \
	SDC_CHECK_REPORT=$(SDC_CHECK_DIR)/$(5)_$(2)_$(3).txt \
	$(CHECK_PNR) scripts/handoff_sdc_check.tcl > $(SDC_CHECK_DIR)/$(5)_$(2)_$(3).log 2>&1 \
	|| { tail -5 $(SDC_CHECK_DIR)/$(5)_$(2)_$(3).log; status=1; };

.PHONY: handoff-sdc-check

handoff-sdc-check:
	@rm -rf $(SDC_CHECK_DIR); mkdir -p $(SDC_CHECK_DIR); status=0; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CHECK_CORNERS),\
	  $(call sdc_check_session,top,$(mode),$(corner),constraints/icic_$(mode).sdc,project) \
	  $(call sdc_check_session,top,$(mode),$(corner),$(SDC_CHECK_VIEWS)/icic_$(mode).sdc,top) \
	  $(call sdc_check_session,top,$(mode),$(corner),$(SDC_CHECK_VIEWS)/icic_$(mode).sdc,bare) \
	  $(call sdc_check_session,hier,$(mode),$(corner),$(SDC_CHECK_VIEWS)/icic_$(mode).sdc,hier) \
	  $(call sdc_check_session,chip,$(mode),$(corner),$(SDC_CHECK_VIEWS)/icic_$(mode).sdc,chip) \
	  python3 scripts/handoff_sdc_check.py --label $(mode)_$(corner) --corner $(corner) \
	    --view $(SDC_CHECK_VIEWS)/icic_$(mode).sdc --reports $(SDC_CHECK_DIR) --mode $(mode) || status=1;)) \
	exit $$status
