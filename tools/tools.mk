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

# Layout netlist against the RTL, in the functional mode: the reference
# drops the scan outputs, the netlist copy too, and scan_en is held low.
EQLAYOUT_JOB    := tools/eqcheck_layout_job.yaml
EQLAYOUT_DIR     = $(realpath $(BUILD))/eqcheck_layout

define run_layout_equivalence
	rm -rf $(EQLAYOUT_DIR)
	mkdir -p $(EQLAYOUT_DIR)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(LIB_SLOW) $(MACRO_LIBS_SLOW),--lib $(lib)) --remove-port scan_out \
	    --ignore-assertions -o $(EQLAYOUT_DIR)/in/ref_noscan.v $(RTL_FILES) > $(EQLAYOUT_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQLAYOUT_DIR)/ref.log; exit 1; }
	printf 'read_db %s\nwrite_verilog %s\n' $(1) $(EQLAYOUT_DIR)/layout.v > $(EQLAYOUT_DIR)/write.tcl
	$(LAYPNR) -exit -no_init $(EQLAYOUT_DIR)/write.tcl > $(EQLAYOUT_DIR)/write.log 2>&1
	python3 scripts/drop_outputs.py $(EQLAYOUT_DIR)/layout.v $(EQLAYOUT_DIR)/in/layout_noscan.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQLAYOUT_DIR)/in/
	cp $(LIB_SLOW) $(MACRO_LIBS_SLOW) $(EQLAYOUT_DIR)/in/
	sed 's/@THREADS@/$(EQCHECK_THREADS)/' $(EQLAYOUT_JOB) > $(EQLAYOUT_DIR)/in/job.yaml
	cd $(EQLAYOUT_DIR) && /usr/bin/time -f 'wall %e s, peak %M kB' \
	    $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -20 $(EQLAYOUT_DIR)/eqcheck.log; exit $$status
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
# The stock flow runs every layout step on the router's own binary.
LAYPNR          ?= /usr/local/bin/laypnr
PNR_THREADS     ?= 4
PNR_FLOW         = $(MAKE) -f $(FLOW_HOME)/Makefile \
                   OPENROAD_EXE=$(LAYPNR) \
                   NUM_CORES=$(PNR_THREADS)

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# The router runs the timing scripts, and the simulator the netlist benches
# without the cells' timing blocks.
CHECK_PNR         ?= $(LAYPNR) -exit -no_init -threads $(PNR_THREADS)
CHECK_SIM         ?= $(SIM) --threads 4
CHECK_NETLIST_SIM ?= $(CHECK_SIM) -nospecify

