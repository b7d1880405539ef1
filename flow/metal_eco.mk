# ============================================================================
# metal_eco.mk
# Metal-only ECO on the routed release layout
# ============================================================================

# A map (instance pin old_net new_net) changes connections in the routed
# DEF. Only the nets it names lose their wires and are routed again; every
# cell, its place, the fill and all other wiring stay as they are.
METAL_ECO_MAP     ?= eco/counter_clear_map.txt
METAL_ECO_BASE    ?= $(FLOW_RESULTS)/7_eco.def
METAL_ECO_DIR     ?= $(abspath build/eco/metal)
METAL_ECO_VARIANT ?= metal_eco
METAL_ECO_THREADS ?= 4
# Free tracks beside clock wires for the new routes, and their layers:
# coupling onto a clock net, which switches twice a cycle, is what a new
# wire costs most in power
METAL_ECO_CLOCK_HALO        ?= 1
METAL_ECO_CLOCK_HALO_LAYERS ?= Metal2,Metal3,Metal4,Metal5
METAL_ECO_TECH    := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
METAL_ECO_CELLS   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
METAL_ECO_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/icic/$(METAL_ECO_VARIANT)
METAL_ECO_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/icic/$(METAL_ECO_VARIANT)

METAL_ECO_ENV = METAL_ECO_LEFS="$(FLOW_LEFS)" METAL_ECO_THREADS=$(METAL_ECO_THREADS) \
                MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

# The final session prints the count of nets that break an antenna rule
define metal_eco_antennas
	@grep -q '^Metal ECO antennas: [0-9]* nets' $(1) || { echo "metal ECO antennas: FAIL, no count in $(1)"; exit 1; }
	@count=$$(sed -n 's/^Metal ECO antennas: \([0-9]*\) nets.*/\1/p' $(1)); \
	if [ "$$count" = 0 ]; then echo "metal ECO antennas: PASS, no net breaks a rule"; \
	else echo "metal ECO antennas: FAIL, $$count nets break a rule, see $(dir $(1))antenna.rpt"; exit 1; fi
endef

.PHONY: metal-eco metal-eco-antennas metal-eco-check metal-eco-check-fault metal-eco-gds

# The router's report of a clean layout is an empty file
define metal_eco_rules
	@test -f $(1) || { echo "metal ECO rules: no report $(1)"; exit 1; }
	@if [ -s $(1) ]; then echo "metal ECO rules: FAIL, $$(grep -c 'violation type' $(1)) violations in $(1)"; exit 1; \
	else echo "metal ECO rules: PASS, no violation"; fi
endef

metal-eco:
	@test -f $(METAL_ECO_BASE) -a -f $(METAL_ECO_MAP) || { echo "metal ECO: missing $(METAL_ECO_BASE) or $(METAL_ECO_MAP)"; exit 1; }
	rm -rf $(METAL_ECO_DIR)
	mkdir -p $(METAL_ECO_DIR)
	python3 scripts/metal_eco_patch.py patch --base $(METAL_ECO_BASE) --map $(METAL_ECO_MAP) \
	  --out $(METAL_ECO_DIR)/patched.def --nets-out $(METAL_ECO_DIR)/nets.txt
	python3 scripts/metal_eco_patch.py hold --patched $(METAL_ECO_DIR)/patched.def --map $(METAL_ECO_MAP) \
	  --tech-lef $(METAL_ECO_TECH) --out $(METAL_ECO_DIR)/hold.def \
	  --clock-halo $(METAL_ECO_CLOCK_HALO) --clock-halo-layers $(METAL_ECO_CLOCK_HALO_LAYERS) \
	  --cell-lef $(METAL_ECO_CELLS)
	$(METAL_ECO_ENV) METAL_ECO_HOLD_DEF=$(METAL_ECO_DIR)/hold.def METAL_ECO_NETS=$(METAL_ECO_DIR)/nets.txt \
	  METAL_ECO_DRC=$(METAL_ECO_DIR)/route_drc.rpt METAL_ECO_ROUTED_DEF=$(METAL_ECO_DIR)/routed.def \
	  $(CHECK_PNR) flow/metal_eco.tcl > $(METAL_ECO_DIR)/route.log 2>&1 || { tail -20 $(METAL_ECO_DIR)/route.log; exit 1; }
	grep -E 'Metal ECO nets' $(METAL_ECO_DIR)/route.log
	python3 scripts/metal_eco_patch.py splice --patched $(METAL_ECO_DIR)/patched.def --routed $(METAL_ECO_DIR)/routed.def \
	  --map $(METAL_ECO_MAP) --tech-lef $(METAL_ECO_TECH) --out $(METAL_ECO_DIR)/metal_eco.def
	$(METAL_ECO_ENV) METAL_ECO_DEF=$(METAL_ECO_DIR)/metal_eco.def METAL_ECO_DRC=$(METAL_ECO_DIR)/final_drc.rpt \
	  METAL_ECO_VERILOG=$(METAL_ECO_DIR)/metal_eco.v METAL_ECO_DB=$(METAL_ECO_DIR)/metal_eco.odb \
	  METAL_ECO_ANTENNA=$(METAL_ECO_DIR)/antenna.rpt \
	  $(CHECK_PNR) flow/metal_eco_final.tcl > $(METAL_ECO_DIR)/final.log 2>&1 || { tail -20 $(METAL_ECO_DIR)/final.log; exit 1; }
	$(call metal_eco_rules,$(METAL_ECO_DIR)/final_drc.rpt)
	$(call metal_eco_antennas,$(METAL_ECO_DIR)/final.log)
	$(MAKE) --no-print-directory metal-eco-check

metal-eco-antennas:
	$(call metal_eco_antennas,$(METAL_ECO_DIR)/final.log)

metal-eco-check:
	python3 scripts/check_metal_eco.py --base $(METAL_ECO_BASE) --eco $(METAL_ECO_DIR)/metal_eco.def --map $(METAL_ECO_MAP)

# The check on a copy whose first routed net outside the map has one
# coordinate moved. It passes only if the check fails on that net.
metal-eco-check-fault:
	sed '0,/^      + ROUTED \(Metal[0-9]\) ( \([0-9]*\) /s//      + ROUTED \1 ( 1\2 /' \
	  $(METAL_ECO_DIR)/metal_eco.def > $(METAL_ECO_DIR)/fault.def
	python3 scripts/check_metal_eco.py --base $(METAL_ECO_BASE) --eco $(METAL_ECO_DIR)/fault.def --map $(METAL_ECO_MAP) \
	  > $(METAL_ECO_DIR)/fault.log 2>&1; status=$$?; cat $(METAL_ECO_DIR)/fault.log; \
	if [ $$status -eq 1 ] && grep -q 'changed but is not in the map' $(METAL_ECO_DIR)/fault.log; then \
	  echo "metal ECO check fault: PASS, the moved wire was found"; \
	else \
	  echo "metal ECO check fault: FAIL, exit $$status"; exit 1; \
	fi

# The stock flow's merge streams the ECO's DEF in a variant of its own
metal-eco-gds:
	@test -f $(METAL_ECO_DIR)/metal_eco.def || { echo "metal ECO: no $(METAL_ECO_DIR)/metal_eco.def"; exit 1; }
	rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS)
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS)
	cp $(METAL_ECO_DIR)/metal_eco.def $(METAL_ECO_RESULTS)/6_final.def
	$(FLOW_MAKE) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-gds
	cp $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_DIR)/metal_eco.gds
