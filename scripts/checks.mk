# ============================================================================
# checks.mk
# Clock, link, power, reset and scan checks
# ============================================================================

# CHECK_PNR, CHECK_SIM and CHECK_NETLIST_SIM, the commands that run the
# scripts below, stand in tools/tools.mk.

CHECKS_DIR    := build/checks
CHECK_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/icic/base)

# Layout under test, routed by default. CHECK_SPEF is optional: without it a
# routed database is extracted and a placed one estimated.
CHECK_DB      ?= $(CHECK_RESULTS)/7_eco.odb
CHECK_SPEF    ?=
CHECK_CORNERS := slow fast

.PHONY: checks check-clocks link-skew idle-power reset-check scan-shift

checks: check-clocks link-skew idle-power reset-check scan-shift

# ----------------------------------------------------------------------------
# Clock skew, insertion and macro offset, each corner
# ----------------------------------------------------------------------------
check-clocks:
	mkdir -p $(CHECKS_DIR)
	for corner in $(CHECK_CORNERS); do \
	  CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner \
	    $(CHECK_PNR) scripts/check_clocks.tcl > $(CHECKS_DIR)/clocks.$$corner.log 2>&1; \
	  status=$$?; grep -E '^(check clocks|clock |clk_core|macro|lnk_rx_clk)' $(CHECKS_DIR)/clocks.$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# Per-lane link skew, each corner
# ----------------------------------------------------------------------------
link-skew:
	mkdir -p $(CHECKS_DIR)
	for corner in $(CHECK_CORNERS); do \
	  CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner \
	    $(CHECK_PNR) scripts/link_skew.tcl > $(CHECKS_DIR)/link.$$corner.log 2>&1; \
	  status=$$?; grep -E '^(link skew|rx |tx )' $(CHECKS_DIR)/link.$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# Idle against full-load power from the bench's runs on the netlist
# ----------------------------------------------------------------------------
idle-power:
	python3 scripts/idle_power.py --sim "$(CHECK_NETLIST_SIM)" --pnr "$(CHECK_PNR)" \
	  --db $(CHECK_DB) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --out $(CHECKS_DIR)/power

# ----------------------------------------------------------------------------
# Control outputs through reset, four-state RTL
# ----------------------------------------------------------------------------
reset-check:
	python3 scripts/reset_check.py --sim "$(CHECK_SIM)" --out $(CHECKS_DIR)/reset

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
