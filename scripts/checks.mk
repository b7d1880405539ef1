# ============================================================================
# checks.mk
# Clock, link, power, reset, scan and spare cell checks
# ============================================================================

# CHECK_PNR, CHECK_SIM and CHECK_NETLIST_SIM, the commands that run the
# scripts below, stand in tools/tools.mk.

CHECKS_DIR    := build/checks
CHECK_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/icic/base)

# Layout under test, the release's routed layout by default, with its DEF
# beside it. The placement items read the placed DEFs of the same build.
CHECK_DB      ?= $(LAYOUT).odb
# Design description of the RTL that the reset check simulates
CHECK_DESIGN  ?= design.json
CHECK_CORNERS := slow fast

# A corner's parasitics: CHECK_SPEF_slow, CHECK_SPEF_typ or CHECK_SPEF_fast,
# else the extraction below
spef_of = $(or $(CHECK_SPEF_$(1)),$(CHECKS_DIR)/parasitics/$(basename $(notdir $(CHECK_DB))).$(1).spef)

.PHONY: checks check-clocks clock-tree link-skew idle-power reset-check scan-shift route-wire-check macro-power enable-duty \
        spare-check spare-check-fault spare-check-used-fault spare-table

checks: check-clocks link-skew idle-power reset-check scan-shift route-wire-check spare-check

# ----------------------------------------------------------------------------
# Clock skew, insertion and macro offset, each corner
# ----------------------------------------------------------------------------
check-clocks: $(call spef_of,slow) $(call spef_of,fast)
	mkdir -p $(CHECKS_DIR)
	for corner in $(CHECK_CORNERS); do \
	  if [ $$corner = slow ]; then spef=$(call spef_of,slow); else spef=$(call spef_of,fast); fi; \
	  CHECK_DB=$(CHECK_DB) CHECK_SPEF=$$spef CHECK_CORNER=$$corner \
	    $(CHECK_PNR) scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks.$$corner.log 2>&1; \
	  status=$$?; grep -E '^(check clocks|clock |clk_core|macro|lnk_rx_clk)' $(CHECKS_DIR)/clocks.$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# Buffers, levels and wire of each clock tree
# ----------------------------------------------------------------------------
clock-tree:
	mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CHECKS_DIR)/clock_tree.txt \
	  $(CHECK_PNR) scripts/clock_tree.tcl > $(CHECKS_DIR)/clock_tree.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/clock_tree.log; exit 1; }
	cat $(CHECKS_DIR)/clock_tree.txt

# ----------------------------------------------------------------------------
# Parasitics of the layout under test
# ----------------------------------------------------------------------------
# CHECK_SPEF_slow, CHECK_SPEF_typ and CHECK_SPEF_fast name a corner's SPEF.
# A corner left out is extracted from the layout into $(CHECKS_DIR).
EXTRACT_SCRIPT := flow/extract.tcl


# The extraction runs in OpenROAD on the layout's DEF beside the database,
# because the router extracts with an engine of its own that reads the
# resistance low and has no corner factors (runs/rc_correlation.rst).
EXTRACT_CMD  ?= openroad -no_splash -no_init -threads 1 -exit
EXTRACT_LEFS ?= $(FLOW_LEFS)

# One corner's extraction: $(1) database, $(2) corner, $(3) SPEF written
define extract_corner
	mkdir -p $(dir $(3))
	EXTRACT_DEF=$(abspath $(basename $(1)).def) EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_CORNER=$(2) EXTRACT_SPEF=$(abspath $(3)) \
	  $(EXTRACT_CMD) $(EXTRACT_SCRIPT) > $(basename $(3)).log 2>&1 || { tail -20 $(basename $(3)).log; exit 1; }
endef

$(CHECKS_DIR)/parasitics/%.spef: $(CHECK_DB) $(EXTRACT_SCRIPT)
	$(call extract_corner,$(CHECK_DB),$(patsubst .%,%,$(suffix $*)),$@)

# ----------------------------------------------------------------------------
# Per-lane link skew, slow and fast corners
# ----------------------------------------------------------------------------
# $(1) database, $(2) and $(3) the SPEF of the slow and the fast corner,
# $(4) the report. A failing corner ends the macro at once. With $(5) set
# (keep), both corners run and write the report before the status is
# returned. Either way the report must hold a passing verdict line for
# each corner, because a corner that crashed writes no section at all.
define run_link_skew
	mkdir -p $(dir $(4))
	rm -f $(4)
	status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then spef=$(2); else spef=$(3); fi; \
	  CHECK_DB=$(1) CHECK_CORNER=$$corner CHECK_SPEF=$$spef CHECK_REPORT=$(4) \
	    $(CHECK_PNR) scripts/link_skew.tcl > $(basename $(4)).$$corner.log 2>&1 || status=1; \
	  grep -E '^(Verdict|link skew: FAIL)' $(basename $(4)).$$corner.log; \
	  $(if $(5),,[ $$status -eq 0 ] || exit 1;) \
	done; \
	python3 scripts/check_verdicts.py $(4) slow fast || status=1; \
	exit $$status
endef

link-skew: $(call spef_of,slow) $(call spef_of,fast)
	$(call run_link_skew,$(CHECK_DB),$(call spef_of,slow),$(call spef_of,fast),$(CHECKS_DIR)/link_skew.rst)

# ----------------------------------------------------------------------------
# Floorplan rules with the signal wires of the routed layout
# ----------------------------------------------------------------------------
# The placement items run again on the placed DEFs of the same build, and the
# signal wire item on the DEF beside the database under test. A missing or
# unrouted DEF fails.
ROUTED_DEF ?= $(basename $(CHECK_DB)).def

route-wire-check:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) --limits signoff/icic.limits.toml \
	  --def $(CHECK_RESULTS)/3_place.def --scan-def $(CHECK_RESULTS)/3_1_place_scan.def \
	  --routed-def $(ROUTED_DEF) > $(CHECKS_DIR)/route_wire.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/route_wire.log; exit $$status

# ----------------------------------------------------------------------------
# Idle against full-load power from the bench's runs on the netlist
# ----------------------------------------------------------------------------
# $(1) database, $(2) typical-corner SPEF, $(3) work folder, $(4) report
define run_idle_power
	python3 scripts/idle_power.py --sim "$(CHECK_NETLIST_SIM)" --pnr "$(CHECK_PNR)" --design design.json \
	  --db $(1) --spef $(2) --out $(3) --report $(4)
endef

idle-power: $(call spef_of,typ)
	$(call run_idle_power,$(CHECK_DB),$(call spef_of,typ),$(CHECKS_DIR)/power,$(CHECKS_DIR)/idle_power.rst)

# ----------------------------------------------------------------------------
# Control outputs through reset, four-state RTL
# ----------------------------------------------------------------------------
reset-check:
	python3 scripts/reset_check.py --sim "$(CHECK_SIM)" --design $(CHECK_DESIGN) --out $(CHECKS_DIR)/reset

# ----------------------------------------------------------------------------
# Load enable and bank gate duty, RTL bench runs
# ----------------------------------------------------------------------------
# The synthesized netlist gives the flops behind each bank gate.
enable-duty: $(NETLIST)
	python3 scripts/enable_duty.py --sim "$(CHECK_SIM)" --design design.json --netlist $(NETLIST) \
	  --out $(CHECKS_DIR)/duty

# ----------------------------------------------------------------------------
# Shift through every scan chain of the layout's netlist
# ----------------------------------------------------------------------------
SCAN_NETLIST ?= $(CHECKS_DIR)/scan/netlist.v

$(CHECKS_DIR)/scan/netlist.v: $(CHECK_DB)
	mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $<) $(abspath $@) > $(CHECKS_DIR)/scan/netlist.tcl
	$(CHECK_PNR) $(CHECKS_DIR)/scan/netlist.tcl > $(CHECKS_DIR)/scan/netlist.log 2>&1

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --sim "$(CHECK_NETLIST_SIM)" --netlist $(SCAN_NETLIST) \
	  --out $(CHECKS_DIR)/scan

# ----------------------------------------------------------------------------
# SRAM macro power estimate from the bench's runs on the netlist
# ----------------------------------------------------------------------------
# $(1) netlist of the layout, $(2) the layout's name, $(3) work folder,
# $(4) report
define run_macro_power
	python3 scripts/macro_power.py --sim "$(CHECK_NETLIST_SIM)" --design design.json --netlist $(1) --layout $(2) \
	  --out $(3) --report $(4)
endef

MACRO_POWER_REPORT ?= $(CHECKS_DIR)/macro_power.rst

macro-power: $(SCAN_NETLIST)
	$(call run_macro_power,$(SCAN_NETLIST),$(notdir $(CHECK_DB)),$(CHECKS_DIR)/macro_power,$(MACRO_POWER_REPORT))

# ----------------------------------------------------------------------------
# Spare cells against their creation
# ----------------------------------------------------------------------------
# The stitched placement holds each spare as it was made. The DEF under test
# must keep every spare's master, place and tie-offs.
SPARE_START ?= $(CHECK_RESULTS)/3_1_place_scan.def
SPARE_DIR   := $(CHECKS_DIR)/spares

# SPARE_USED names the map of a metal-only change, whose spares must be
# connected as it says
SPARE_USED ?=

spare-check:
	python3 scripts/check_spares.py --start $(SPARE_START) --final $(ROUTED_DEF) --lef $(CELL_LEF) \
	  $(if $(SPARE_USED),--used $(SPARE_USED))

# A copy of the changed DEF with one used spare's output taken off its net,
# which must fail
SPARE_FAULT_USED ?= spare_grid_2_4_nand2_0

spare-check-used-fault:
	mkdir -p $(SPARE_DIR)
	sed -E 's/ \( $(SPARE_FAULT_USED) Y \)//' $(ROUTED_DEF) > $(SPARE_DIR)/unconnected.def
	python3 scripts/check_spares.py --start $(SPARE_START) --final $(SPARE_DIR)/unconnected.def --lef $(CELL_LEF) \
	  --used $(SPARE_USED) > $(SPARE_DIR)/unconnected.log 2>&1; \
	  status=$$?; cat $(SPARE_DIR)/unconnected.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  used $(SPARE_FAULT_USED)/Y is on no net' $(SPARE_DIR)/unconnected.log; then \
	    echo "spare check fault: PASS, the unconnected spare was found"; \
	  else echo "spare check fault: FAIL, exit $$status"; exit 1; fi

# The integration notes take the table of the delivered layout as
# doc/spare_cells.rst (SPARE_TABLE=doc/spare_cells.rst).
SPARE_TABLE ?= $(SPARE_DIR)/spare_table.rst

spare-table:
	mkdir -p $(dir $(SPARE_TABLE))
	python3 scripts/spare_table.py $(ROUTED_DEF) --lef $(CELL_LEF) --output $(SPARE_TABLE)

# A copy of the DEF under test with one spare resized and another moved by
# one site, which must fail on both
SPARE_FAULT_RESIZE ?= spare_link_tx_0_nand2_0
SPARE_FAULT_MOVE   ?= spare_solver_1_inv_0

spare-check-fault:
	mkdir -p $(SPARE_DIR)
	sed -E 's/^( *- $(SPARE_FAULT_RESIZE) sg13g2_nand2)_1 /\1_2 /' $(ROUTED_DEF) > $(SPARE_DIR)/resized.def
	python3 scripts/move_macro.py $(SPARE_DIR)/resized.def $(SPARE_DIR)/doctored.def --component $(SPARE_FAULT_MOVE) --dx 0.48
	python3 scripts/check_spares.py --start $(SPARE_START) --final $(SPARE_DIR)/doctored.def --lef $(CELL_LEF) > $(SPARE_DIR)/doctored.log 2>&1; \
	  status=$$?; cat $(SPARE_DIR)/doctored.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  $(SPARE_FAULT_RESIZE) resized' $(SPARE_DIR)/doctored.log \
	     && grep -q '^FAIL  $(SPARE_FAULT_MOVE) moved' $(SPARE_DIR)/doctored.log; then \
	    echo "spare-check-fault: PASS, the resized and the moved spare fail"; \
	  else \
	    echo "spare-check-fault: FAIL, exit $$status without both findings"; exit 1; \
	  fi

# Counter clear count
# ----------------------------------------------------------------------------
# Spare cells that a clear of the error counters needs and can reach on the
# routed layout, with the slack of sign-off's func timing tables
COUNT_TIMING ?= build/signoff/icic/timing/func
COUNT_OUT    ?= $(CHECKS_DIR)/eco_count.txt

.PHONY: eco-count
eco-count:
	mkdir -p $(dir $(COUNT_OUT))
	python3 scripts/eco_count.py --netlist $(LAYOUT).v --def $(ROUTED_DEF) \
	  --setup $(COUNT_TIMING)/slow_1p08V_125C/sta.tsv --hold $(COUNT_TIMING)/fast_1p32V_m40C/sta.tsv \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib --rc flow/rc.tcl \
	  > $(COUNT_OUT)
	cat $(COUNT_OUT)
