# ============================================================================
# tools.mk
# Tool commands and options for the Makefile
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
GATESYN         ?= gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_THREADS   ?= 8

define run_synthesis
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log || true
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level below.
EQCHECK         ?= eqcheck
EQCHECK_JOB     := tools/eqcheck_job.yaml
EQCHECK_THREADS ?= 4
EQCHECK_DIR      = $(realpath $(SYNTH_DIR))/eqcheck

define run_equivalence
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(NETLIST) $(EQCHECK_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/
	cp $(LIB_SLOW) $(MACRO_LIBS_SLOW) $(EQCHECK_DIR)/in/
	sed 's/@THREADS@/$(EQCHECK_THREADS)/' $(EQCHECK_JOB) > $(EQCHECK_DIR)/in/job.yaml
	cd $(EQCHECK_DIR) && /usr/bin/time -f 'wall %e s, peak %M kB' \
	    $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -20 $(EQCHECK_DIR)/eqcheck.log; exit $$status
endef

# Layout netlist against the synthesized netlist, in the functional mode:
# scan_en is held low and the scan outputs are taken off copies of both
# netlists. Spare flops have no partner in the synthesized netlist, and the
# checker ends undecided on every register whose scan input they feed, so
# the layout's copy has them replaced by tie cells on their chain nets.
# $(1) layout database (.odb) or netlist (.v), $(2) synthesized netlist.
EQLAYOUT_JOB       := tools/eqcheck_layout_job.yaml
EQLAYOUT_WALL_S    ?= 1200
EQLAYOUT_DIR        = $(realpath $(BUILD))/eqcheck_layout
EQLAYOUT_FAULT_DIR  = $(realpath $(BUILD))/eqcheck_layout_fault

# Inputs and job in the run folder $(3)
define layout_equivalence_inputs
	@test -f $(1) -a -f $(2) || { echo "layout equivalence: missing $(1) or $(2)"; exit 1; }
	rm -rf $(3)
	mkdir -p $(3)/in
	$(if $(filter %.odb,$(1)),printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(1)) $(3)/layout.v > $(3)/write.tcl,cp $(1) $(3)/layout.v)
	$(if $(filter %.odb,$(1)),$(CHECK_PNR) $(3)/write.tcl > $(3)/write.log 2>&1 || { tail -20 $(3)/write.log; exit 1; })
	python3 scripts/drop_outputs.py $(3)/layout.v $(3)/in/layout_noscan.v scan_out
	python3 scripts/tie_spare_flops.py $(3)/in/layout_noscan.v $(3)/in/layout_noscan.v $(if $(EQ_USED),--used $(abspath $(EQ_USED)))
	python3 scripts/drop_outputs.py $(2) $(3)/in/synth_noscan.v scan_out
	cp $(LIB_SLOW) $(MACRO_LIBS_SLOW) $(3)/in/
	sed 's/@THREADS@/$(EQCHECK_THREADS)/' $(EQLAYOUT_JOB) > $(3)/in/job.yaml
endef

# The job's own budget ends an undecided search with exit 2, and the outer
# time-out catches a checker that hangs. Only exit 0 passes.
define run_layout_equivalence
	$(call layout_equivalence_inputs,$(1),$(2),$(EQLAYOUT_DIR))
	cd $(EQLAYOUT_DIR) && /usr/bin/time -f 'wall %e s, peak %M kB' timeout $(EQLAYOUT_WALL_S) \
	    $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -12 $(EQLAYOUT_DIR)/eqcheck.log; exit $$status
endef

# The same job on a netlist copy with one gate changed in the data cone of
# the first register that matches $(3). It passes only if the checker ends
# NOT-EQUIVALENT (exit 1) and names the changed gate as the suspect.
define run_layout_equivalence_fault
	$(call layout_equivalence_inputs,$(1),$(2),$(EQLAYOUT_FAULT_DIR))
	python3 scripts/swap_gate.py $(EQLAYOUT_FAULT_DIR)/in/layout_noscan.v $(EQLAYOUT_FAULT_DIR)/in/layout_fault.v \
	    --register '$(3)' --instance-file $(EQLAYOUT_FAULT_DIR)/swapped.txt
	mv $(EQLAYOUT_FAULT_DIR)/in/layout_fault.v $(EQLAYOUT_FAULT_DIR)/in/layout_noscan.v
	cd $(EQLAYOUT_FAULT_DIR) && /usr/bin/time -f 'wall %e s, peak %M kB' timeout $(EQLAYOUT_WALL_S) \
	    $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -12 eqcheck.log; gate=$$(cat swapped.txt); \
	    if [ $$status -eq 1 ] && grep -qF "suspect: $$gate " eqcheck.log; then \
	      echo "layout equivalence fault: PASS, difference found at $$gate"; \
	    else \
	      echo "layout equivalence fault: FAIL, exit $$status, where exit 1 naming $$gate is wanted"; exit 1; \
	    fi
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
POPPY           ?= poppy
SIM_SEED        ?= 1
SIM_FLAGS       ?= --seed $(SIM_SEED)
SIM              = $(POPPY) sim $(SIM_FLAGS)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The stock flow runs every layout step on the router's own binary. The
# tree builder takes the skew target of flow/config.mk as its -max_skew,
# which bounds the skew that it would otherwise spend on timing, and
# -latency_as_skew builds the latency set on the SRAM clock pins
# (flow/cts.tcl) as early clocks.
#
# Every hold repair of the flow's hooks leaves ends that meet the margin as
# they are (REPAIR_HOLD_OPTIONS).
LAYPNR          ?= /usr/local/bin/laypnr
PNR_THREADS     ?= 4
PNR_FLOW         = $(MAKE) -f $(FLOW_HOME)/Makefile \
                   OPENROAD_EXE=$(LAYPNR) \
                   NUM_CORES=$(PNR_THREADS) \
                   CTS_TOOL_ARGS='-max_skew $$(CTS_SKEW_TARGET) -latency_as_skew' \
                   REPAIR_HOLD_OPTIONS='-hold_missed_only'

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# The router runs the timing scripts, and the simulator the netlist benches
# without the cells' timing blocks.
CHECK_PNR         ?= $(LAYPNR) -exit -no_init -threads $(PNR_THREADS)
CHECK_SIM         ?= $(SIM) --threads 4
CHECK_NETLIST_SIM ?= $(CHECK_SIM) -nospecify


# The layout job on a copy of a metal-only change's netlist in which the
# inputs of one used spare ($(3)) are tied low again, as an unused spare's
# are. It passes only if the checker ends NOT-EQUIVALENT (exit 1).
EQLAYOUT_SPARE_DIR  = $(realpath $(BUILD))/eqcheck_layout_spare

define run_layout_equivalence_spare_fault
	$(call layout_equivalence_inputs,$(1),$(2),$(EQLAYOUT_SPARE_DIR))
	sed -E -i '/^ *sg13g2_[a-z0-9_]+ $(3) /,/;/ s/\.(A|B|A1|A2|B1|B2|S)\([^)]*\)/.\1(1'"'"'b0)/g' $(EQLAYOUT_SPARE_DIR)/in/layout_noscan.v
	grep -A3 ' $(3) ' $(EQLAYOUT_SPARE_DIR)/in/layout_noscan.v | grep -q "1'b0" || { echo "layout equivalence spare fault: $(3) not found"; exit 1; }
	cd $(EQLAYOUT_SPARE_DIR) && timeout $(EQLAYOUT_WALL_S) $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -4 eqcheck.log; \
	    if [ $$status -eq 1 ]; then echo "layout equivalence spare fault: PASS, the unconnected $(3) was found"; \
	    else echo "layout equivalence spare fault: FAIL, exit $$status, where 1 is wanted"; exit 1; fi
endef
