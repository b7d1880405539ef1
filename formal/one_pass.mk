# ============================================================================
# one_pass.mk
# Pass count bound of the map and CMAC loads
# ============================================================================

# Included from formal.mk, which sets SBY, FORMAL_DIR, FORMAL_REAL,
# MUTANT_SRC and FORMAL_RTL, writes block_width.f and includes the checker
# commands.
ONE_PASS_TASKS := map_proof map_widened load_proof load_wide load_reach
ONE_PASS_RUNS  := $(addprefix one-pass-,$(ONE_PASS_TASKS))
ONE_PASS_CLAMP := snapshot.passes      = (passes_q > PASS_MAX_VAL) ? 4'(PASS_MAX) : passes_q[3:0];
ONE_PASS_WIDE  := snapshot.passes      = (passes_q > 16'd15) ? 4'd15 : passes_q[3:0];

.PHONY: one-pass-proofs one-pass-map-equivalence $(ONE_PASS_RUNS)

one-pass-proofs: $(ONE_PASS_RUNS)
	@echo "one pass proofs: PASS, every task gave its expected verdict"

# The register map with its clamp opened to the 4-bit field. The copy keeps
# the module's name, so the task reads it in place of cfg_regs.sv.
$(MUTANT_SRC)/cfg_regs_widened.sv: $(FORMAL_SOURCES) formal/make_mutant.py FORCE
	mkdir -p $(MUTANT_SRC)
	python3 formal/make_mutant.py $(FORMAL_RTL)/cfg_regs.sv $@ --module cfg_regs --rename cfg_regs \
	    --old "$(ONE_PASS_CLAMP)" --new "$(ONE_PASS_WIDE)"

# Expected verdicts
ONE_PASS_VERDICT_map_proof   := PASS
ONE_PASS_VERDICT_map_widened := FAIL a_slot_passes
ONE_PASS_VERDICT_load_proof  := PASS
ONE_PASS_VERDICT_load_wide   := FAIL a_load_passes
ONE_PASS_VERDICT_load_reach  := FAIL a_no_full_load

$(ONE_PASS_RUNS): one-pass-%: $(MUTANT_SRC)/cfg_regs_widened.sv $(FORMAL_DIR)/block_width.f
	/usr/bin/time -f '$*: wall %e s' -o $(FORMAL_DIR)/one_pass_$*.time \
	    $(SBY) -f -d $(FORMAL_DIR)/one_pass_$* formal/one_pass.sby $* \
	    > $(FORMAL_DIR)/one_pass_$*.log 2>&1 \
	    || { tail -5 $(FORMAL_DIR)/one_pass_$*.log; exit 1; }
	python3 formal/window_ready_verdict.py $(FORMAL_DIR)/one_pass_$*.log $(ONE_PASS_VERDICT_$*)
	cat $(FORMAL_DIR)/one_pass_$*.time

# ----------------------------------------------------------------------------
# Checker trial on the register map
# ----------------------------------------------------------------------------
# The map against a copy that saturates the clamped count once more at
# PASS_MAX. Registers are paired from any state, so an equal next state
# would mean that no slot is ever written above PASS_MAX, and the widened
# clamp (ONE_PASS_MAP_VARIANT=widened) must then differ. The clock gate
# enables reset to 1 and are built as flops that reset to 0 with inverted
# data, which the checker cannot pair by name, so both variants end without
# an answer (exit 2) and the trial stays outside one-pass-proofs.
ONE_PASS_MAP_VARIANT ?= rtl
ONE_PASS_SATURATE    := if (snapshot.passes > 4'(PASS_MAX)) snapshot.passes = 4'(PASS_MAX);
ONE_PASS_EQ_DIR       = $(FORMAL_REAL)/one_pass_map_$(ONE_PASS_MAP_VARIANT)
ONE_PASS_MAP_SOURCE   = $(if $(filter rtl,$(ONE_PASS_MAP_VARIANT)),$(FORMAL_RTL)/cfg_regs.sv,$(MUTANT_SRC)/cfg_regs_widened.sv)
ONE_PASS_MAP_SITE     = $(if $(filter rtl,$(ONE_PASS_MAP_VARIANT)),$(ONE_PASS_CLAMP),$(ONE_PASS_WIDE))
ONE_PASS_MAP_EXIT     = $(if $(filter rtl,$(ONE_PASS_MAP_VARIANT)),0,1)
ONE_PASS_MAP_PARAMETERS = NUM_MACS=$(BLOCK_NUM_MACS) PASS_MAX=$(BLOCK_PASS_MAX)

one-pass-map-equivalence: $(MUTANT_SRC)/cfg_regs_widened.sv $(FORMAL_DIR)/block_width.f
	$(call unit_reference,$(ONE_PASS_EQ_DIR),cfg_regs,$(ONE_PASS_MAP_PARAMETERS),\
	    $(FORMAL_RTL)/icic_pkg.sv $(ONE_PASS_MAP_SOURCE))
	python3 formal/make_mutant.py $(ONE_PASS_MAP_SOURCE) $(ONE_PASS_EQ_DIR)/cfg_regs_saturated.sv \
	    --module cfg_regs --rename cfg_regs_saturated \
	    --old "$(ONE_PASS_MAP_SITE)" --new "$(ONE_PASS_MAP_SITE) $(ONE_PASS_SATURATE)"
	$(call unit_netlist,$(ONE_PASS_EQ_DIR),cfg_regs_saturated,$(ONE_PASS_MAP_PARAMETERS),\
	    $(FORMAL_RTL)/icic_pkg.sv $(ONE_PASS_EQ_DIR)/cfg_regs_saturated.sv,netlist.v)
	$(call unit_equivalence,$(ONE_PASS_EQ_DIR),$(UNIT_JOB),cfg_regs,cfg_regs_saturated,$(ONE_PASS_MAP_EXIT))
