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
