# ============================================================================
# formal.mk
# Equivalence checker jobs on units and mutated blocks
# ============================================================================

# Every job runs in a real folder below the build, since the checker
# refuses a path through the build link and inputs in its own folder.
UNIT_SYNTH        := tools/unit_synth.tcl
UNIT_JOB          := tools/unit_job.yaml
NETLIST_JOB       := tools/netlist_job.yaml
UNIT_THREADS      ?= 1

# Mode and clocks of a netlist job, set per target
JOB_MODE          ?= strict
JOB_CLOCKS        ?= clk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Reference of an RTL unit in $(1)/in/ref.v: $(1) run folder, $(2) top,
# $(3) parameters as NAME=VALUE, $(4) sources. It empties $(1) first.
define unit_reference
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) $(foreach value,$(3),-G '$(value)') --lib $(LIB_SLOW) \
	    --ignore-assertions -o $(1)/in/ref.v $(4) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
endef

# Cells of an RTL unit in $(1)/in/$(5): arguments as above
define unit_netlist
	mkdir -p $(1)/in
	LIB=$(LIB_SLOW) THREADS=$(UNIT_THREADS) UNIT=$(2) PARAMETERS='$(3)' SOURCES='$(4)' \
	    OUT=$(1)/in/$(5) $(GATESYN) $(UNIT_SYNTH) > $(1)/synth_$(basename $(5)).log 2>&1 \
	    || { tail -20 $(1)/synth_$(basename $(5)).log; exit 1; }
	grep -h 'FLOW-040' $(1)/synth_$(basename $(5)).log
endef

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
# Job file $(2) in run folder $(1), golden top $(3), candidate top $(4).
# The target passes only on exit $(5): 0 for equivalent, 1 for a difference
# found. Exit 2 is no answer and fails whatever was wanted.
define unit_equivalence
	cp $(LIB_SLOW) $(1)/in/
	sed -e 's/@THREADS@/$(UNIT_THREADS)/' -e 's/@GOLDEN_TOP@/$(3)/' -e 's/@CANDIDATE_TOP@/$(4)/' \
	    -e 's/@MODE@/$(JOB_MODE)/' -e 's/@CLOCKS@/$(JOB_CLOCKS)/' $(2) > $(1)/in/job.yaml
	cd $(1) && /usr/bin/time -f 'wall %e s, peak %M kB' \
	    $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; \
	    status=$$?; { grep -m1 'Found difference for' eqcheck.log; grep -h 'suspect\|Verdict\|^wall' eqcheck.log; } \
	        | cut -c1-240; \
	    if [ $$status -ne $(5) ]; then \
	      echo "$(notdir $(1)): FAIL, exit $$status where exit $(5) is wanted"; exit 1; \
	    fi; \
	    echo "$(notdir $(1)): PASS, exit $$status as wanted"
endef

# The gate named in file $(2), changed by scripts/swap_gate.py, must be the
# suspect of the job in $(1)
define suspect_named
	grep -qF "suspect: $$(cat $(2)) " $(1)/eqcheck.log \
	    || { echo "$(notdir $(1)): FAIL, the changed gate $$(cat $(2)) is not named"; exit 1; }
	echo "$(notdir $(1)): the changed gate $$(cat $(2)) is named"
endef

# ----------------------------------------------------------------------------
# Block trials
# ----------------------------------------------------------------------------
# The block's reference of $(SYNTH_DIR) against the candidate netlist $(2),
# with the synthesis stages $(3) as hints, in run folder $(1). The job is
# the block's own with a shorter budget. Only exit 0 passes. With
# BLOCK_TRIAL_RESET set, both designs are compared after that reset, held
# four ticks.
BLOCK_TRIAL_WALL_S  ?= 900
BLOCK_TRIAL_THREADS ?= 3
BLOCK_TRIAL_RESET   ?=

define block_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(1)/in/
	cp $(2) $(1)/in/icic_synth.v
	cp -r $(3) $(1)/in/stages
	cp $(LIB_SLOW) $(MACRO_LIBS_SLOW) $(1)/in/
	sed -e 's/@THREADS@/$(BLOCK_TRIAL_THREADS)/' -e 's/^budget_wall_s: .*/budget_wall_s: $(BLOCK_TRIAL_WALL_S)/' \
	    $(if $(BLOCK_TRIAL_RESET),-e 's/^mode: .*/mode: reset\nreset: {$(BLOCK_TRIAL_RESET)}\nreset_cycles: 4/') \
	    $(EQCHECK_JOB) > $(1)/in/job.yaml
	cd $(1) && /usr/bin/time -f 'wall %e s, peak %M kB' \
	    $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep -h 'Verdict\|^wall' $(1)/eqcheck.log | cut -c1-400; exit $$status
endef
