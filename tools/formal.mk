# ============================================================================
# formal.mk
# Equivalence trial of the window clamp mutant
# ============================================================================

# The checker takes held inputs but no input ranges, so this trial compares
# the filter with its mutant unconstrained. It ended without an answer
# (README.rst, section 5) and is not part of mutant-proofs.
FORMAL_SYNTH     := tools/formal_synth.tcl
FORMAL_CLAMP_JOB := tools/formal_clamp_job.yaml
CLAMP_EQ_DIR      = $(realpath $(BUILD))/formal/clamp_equivalence

.PHONY: clamp-equivalence

clamp-equivalence: $(MUTANT_SRC)/window_filter_stuck.sv
	rm -rf $(CLAMP_EQ_DIR)
	mkdir -p $(CLAMP_EQ_DIR)/in
	$(GATESYN) ref --top window_filter --lib $(LIB_SLOW) -o $(CLAMP_EQ_DIR)/in/ref.v \
	    rtl/window_filter.sv > $(CLAMP_EQ_DIR)/ref.log 2>&1
	LIB=$(LIB_SLOW) UNIT=window_filter_mutant SOURCE=$< OUT=$(CLAMP_EQ_DIR)/in/mutant.v \
	    $(GATESYN) $(FORMAL_SYNTH) > $(CLAMP_EQ_DIR)/synth.log 2>&1
	cp $(LIB_SLOW) $(CLAMP_EQ_DIR)/in/
	sed 's/@THREADS@/$(EQCHECK_THREADS)/' $(FORMAL_CLAMP_JOB) > $(CLAMP_EQ_DIR)/in/job.yaml
	cd $(CLAMP_EQ_DIR) && /usr/bin/time -f 'wall %e s, peak %M kB' \
	    $(EQCHECK) --config in/job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -4 $(CLAMP_EQ_DIR)/eqcheck.log; exit $$status
