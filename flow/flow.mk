# ============================================================================
# flow.mk
# Layout targets from netlist to final DEF and GDS
# ============================================================================

# The stock flow runs through PNR_FLOW of tools/tools.mk. The netlist and
# constraints enter it as its synthesis results, and -o keeps it from
# synthesizing again.
FLOW_CONFIG  := $(abspath flow/config.mk)
FLOW_WORK    ?= $(abspath build/flow)
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/icic/base
FLOW_NETLIST ?= $(abspath $(NETLIST))
FLOW_SDC     ?= $(abspath constraints/icic_flow.sdc)
FLOW_IMAGE    = $(FLOW_WORK)/place.png
ROUTE_IMAGE   = $(FLOW_WORK)/route.png

FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
            $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

FLOW_MAKE = $(PNR_FLOW) --no-print-directory \
            DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
            SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
            -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-image place-check cts grt route final route-image layout-image eco flow-clean route-clean

# A new netlist or SDC starts the layout afresh. The layout's constraints
# source the mode files from their own folder.
FLOW_SDC_FILES := $(sort $(wildcard constraints/*.sdc))

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC_FILES)
	rm -rf $(FLOW_RESULTS)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_SDC_FILES) $(FLOW_RESULTS)/

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) $(FLOW_RESULTS)/2_floorplan.odb

# The picture is drawn by KLayout from the exchange DEF, coloured by unit
FLOW_IMAGE_CMD = klayout -zz -r flow/place_image.py -rd def_file=$(FLOW_RESULTS)/3_place.def \
                 -rd lefs="$(FLOW_LEFS)" -rd out=$(FLOW_IMAGE)

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_place.odb
	$(FLOW_IMAGE_CMD)

place-image:
	$(FLOW_IMAGE_CMD)

# The placement under the placement and early checks. A release on a base
# layout has the base's placement copied here by eco-function.
PLACE_DEF      ?= $(FLOW_RESULTS)/3_place.def
PLACE_SCAN_DEF ?= $(FLOW_RESULTS)/3_1_place_scan.def
PLACE_CHECKS   ?= build/place_checks

# The placed DEF has no signal wires, so the signal wire item is reported
# as not run here. route-wire-check (scripts/checks.mk) judges it on the
# routed DEF.
place-check:
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) --limits signoff/icic.limits.toml \
	  --def $(PLACE_DEF) --scan-def $(PLACE_SCAN_DEF)

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
cts: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) $(FLOW_RESULTS)/4_cts.odb

grt: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_1_grt.odb

route: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_route.odb

ROUTE_IMAGE_CMD = klayout -zz -r flow/place_image.py -rd def_file=$(FLOW_RESULTS)/6_final.def \
                  -rd lefs="$(FLOW_LEFS)" -rd out=$(ROUTE_IMAGE)

final: $(FLOW_RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds
	$(ROUTE_IMAGE_CMD)

route-image:
	$(ROUTE_IMAGE_CMD)

# The README's picture, drawn from the release's layout after its timing
# round (7_eco)
layout-image:
	klayout -zz -r flow/place_image.py -rd def_file=$(FLOW_RESULTS)/7_eco.def \
	  -rd lefs="$(FLOW_LEFS)" -rd out=$(abspath doc/layout.png)

# ----------------------------------------------------------------------------
# Timing round on the routed layout
# ----------------------------------------------------------------------------
# The round runs in a variant of its own (ECO_VARIANT), which it leaves as
# 6_1_fill.odb, so the final stage reports, extracts and merges it as it
# does the main layout, and the result is copied to 7_eco. ECO_SPEF_DIR
# names the extracted corners of the layout that the round starts from
# (CORNER_*.spef).
ECO_VARIANT  ?= eco
ECO_RESULTS   = $(FLOW_WORK)/results/ihp-sg13g2/icic/$(ECO_VARIANT)
ECO_FROM     ?= $(FLOW_RESULTS)/6_final.odb
ECO_SPEF_DIR ?= $(FLOW_RESULTS)/extracted
ECO_INSTALL  ?= $(FLOW_RESULTS)/7_eco

# Margins in ns. Setup aims at the target of the register ends, 0.79 ns,
# with 0.06 ns for the rerouted nets, and hold at the sign-off margin.
ECO_SETUP_MARGIN ?= 0.85
ECO_HOLD_MARGIN  ?= 0

eco: $(ECO_FROM)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/*.sdc $(ECO_RESULTS)/
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco \
	  ECO_SOURCE=$(abspath $(ECO_FROM)) ECO_SDC=$(FLOW_RESULTS)/1_2_yosys.sdc \
	  ECO_SHIFT_SDC=$(FLOW_RESULTS)/icic_flow_shift.sdc ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	for ext in odb def gds v spef; do \
	  if [ -f $(ECO_RESULTS)/6_final.$$ext ]; then cp $(ECO_RESULTS)/6_final.$$ext $(ECO_INSTALL).$$ext; fi; \
	done

# Hook scripts and LEF settings are no prerequisites of the stock flow's
# stages, so a change to them needs this before the next run.
flow-clean:
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*

route-clean:
	rm -f $(FLOW_RESULTS)/[4-6]_*
