# ============================================================================
# window_ready.mk
# Window B ready mutant: trial, proofs and bench comparison
# ============================================================================

# Included from formal.mk, which sets BUILD, SBY, FORMAL_DIR, FORMAL_REAL,
# MUTANT_SRC and FORMAL_RTL and includes the checker commands.
# Simulators at once in the bench comparison, on top of the jobs of make
WINDOW_READY_THREADS ?= 1
WINDOW_READY_SITE    := (trk_pos != '0)
WINDOW_READY_MUTANT  := $(MUTANT_SRC)/window_ready_mutant.sv
WINDOW_READY_SOURCES := $(wildcard $(FORMAL_RTL)/*.sv)
WINDOW_READY_TASKS   := choice_paced choice_free choice_cover pace_proof pace_stalled pace_cover
WINDOW_READY_EQ_DIR   = $(FORMAL_REAL)/window_ready_equivalence
WINDOW_READY_BENCH   := $(FORMAL_DIR)/window_ready_bench

.PHONY: window-ready-proofs window-ready-equivalence window-ready-tasks window-ready-bench
.PHONY: window-ready-block-equivalence

window-ready-proofs: window-ready-equivalence window-ready-tasks window-ready-bench
	@echo "window ready proofs: PASS, every task gave its expected verdict"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Survivor 32 inverts bit 4 of tracker B's position in the ready of window
# B. The bad input of the bench comparison holds the filter select of
# window B at 0 instead. Both are written again on every run, since
# FORMAL_RTL can change without their source getting newer.
$(MUTANT_SRC)/window_ready_%.sv: $(WINDOW_READY_SOURCES) formal/make_mutant.py FORCE
	mkdir -p $(MUTANT_SRC)
	python3 formal/make_mutant.py $(FORMAL_RTL)/window.sv $@ \
	    --module window --rename window_mutant \
	    $(if $(filter mutant,$*),--old "$(WINDOW_READY_SITE)" --new "((trk_pos ^ 13'h0010) != '0)",\
	                             --old "assign calc_sel    = win_sel[line_seq[2]];" --new "assign calc_sel    = 2'd0;")

$(MUTANT_SRC)/window_ready_icic.sv: $(WINDOW_READY_SOURCES) formal/make_mutant.py FORCE
	mkdir -p $(MUTANT_SRC)
	python3 formal/make_mutant.py $(FORMAL_RTL)/icic.sv $@ --module icic --rename icic \
	    --old "  window u_window_b (" --new "  window_mutant u_window_b ("

# ----------------------------------------------------------------------------
# Checker trial on the unit
# ----------------------------------------------------------------------------
# The window against its mutant, register by register with every input
# free. The mutant leaves slot 3 early on a tracker report of position 0,
# so the checker must find a difference (exit 1). Exit 0 would mean that the
# site changes nothing, and exit 2 is no answer.
WINDOW_SOURCES := $(FORMAL_RTL)/icic_pkg.sv $(FORMAL_RTL)/window_filter.sv $(FORMAL_RTL)/window.sv

window-ready-equivalence: $(WINDOW_READY_MUTANT)
	$(call unit_reference,$(WINDOW_READY_EQ_DIR),window,,$(WINDOW_SOURCES))
	$(call unit_netlist,$(WINDOW_READY_EQ_DIR),window_mutant,,\
	    $(FORMAL_RTL)/icic_pkg.sv $(FORMAL_RTL)/window_filter.sv $(WINDOW_READY_MUTANT),netlist.v)
	$(call unit_equivalence,$(WINDOW_READY_EQ_DIR),$(UNIT_JOB),window,window_mutant,1)

# ----------------------------------------------------------------------------
# Proof tasks
# ----------------------------------------------------------------------------
# Every task must end with the verdict listed here, and a failing task in
# the assertion listed. sby gives PASS for a task whose failure is expected,
# so the check reads the engine's own summary as well.
WINDOW_READY_VERDICT_choice_paced := PASS
WINDOW_READY_VERDICT_choice_free  := FAIL a_choice_mutant
WINDOW_READY_VERDICT_choice_cover := PASS
WINDOW_READY_VERDICT_pace_proof   := PASS
WINDOW_READY_VERDICT_pace_stalled := FAIL a_pace
WINDOW_READY_VERDICT_pace_cover   := PASS

window-ready-tasks: $(WINDOW_READY_MUTANT)
	mkdir -p $(FORMAL_DIR)
	$(foreach task,$(WINDOW_READY_TASKS),\
	    $(SBY) -f -d $(FORMAL_DIR)/window_ready_$(task) formal/window_ready.sby $(task) \
	        > $(FORMAL_DIR)/window_ready_$(task).log 2>&1 \
	        || { tail -5 $(FORMAL_DIR)/window_ready_$(task).log; exit 1; }; \
	    python3 formal/window_ready_verdict.py $(FORMAL_DIR)/window_ready_$(task).log \
	        $(WINDOW_READY_VERDICT_$(task)) || exit 1;)

# ----------------------------------------------------------------------------
# Bench runs, cycle by cycle
# ----------------------------------------------------------------------------
# Every bench run on the RTL and on a variant of window B, with the block's
# ports compared in every cycle. The mutant must leave them as they are
# while it changes window B somewhere, and the stuck select must change
# them. The RTL runs also count the cycles that break the clock and pace
# rules of the proofs, which must be none.
window-ready-bench: $(WINDOW_READY_MUTANT) $(MUTANT_SRC)/window_ready_stuck.sv \
                    $(MUTANT_SRC)/window_ready_icic.sv
	rm -rf $(WINDOW_READY_BENCH)
	mkdir -p $(WINDOW_READY_BENCH)
	$(foreach variant,mutant stuck,\
	    python3 formal/window_ready_compare.py --sim "$(SIM) --threads 1" --rtl $(FORMAL_RTL) \
	        --jobs $(WINDOW_READY_THREADS) --window $(MUTANT_SRC)/window_ready_$(variant).sv \
	        --top $(MUTANT_SRC)/window_ready_icic.sv --expect $(if $(filter mutant,$(variant)),same,differ) \
	        --out $(WINDOW_READY_BENCH)/$(variant) > $(WINDOW_READY_BENCH)/$(variant).txt 2>&1; \
	    status=$$?; cat $(WINDOW_READY_BENCH)/$(variant).txt; [ $$status -eq 0 ] || exit 1;)

# ----------------------------------------------------------------------------
# Checker trial on the block
# ----------------------------------------------------------------------------
# The block netlist with the mutant in window B alone against the block's
# RTL, in mode replace, or after a reset with BLOCK_TRIAL_RESET. The checker
# compares the store macros at their pins, where the mutant's early write
# differs, and cannot take the receiver's pace, so the trial is kept
# outside window-ready-proofs and passes on exit 0 alone.
WINDOW_READY_BLOCK_DIR = $(FORMAL_REAL)/block_window_ready

window-ready-block-equivalence: $(NETLIST) $(WINDOW_READY_MUTANT) $(MUTANT_SRC)/window_ready_icic.sv
	rm -rf $(WINDOW_READY_BLOCK_DIR)
	mkdir -p $(WINDOW_READY_BLOCK_DIR)/rtl
	cp $(FORMAL_RTL)/*.sv $(WINDOW_READY_BLOCK_DIR)/rtl/
	cp $(MUTANT_SRC)/window_ready_icic.sv $(WINDOW_READY_BLOCK_DIR)/rtl/icic.sv
	cp $(WINDOW_READY_MUTANT) $(WINDOW_READY_BLOCK_DIR)/rtl/window_mutant.sv
	$(MAKE) synth RTL_DIR=$(WINDOW_READY_BLOCK_DIR)/rtl SYNTH_DIR=$(WINDOW_READY_BLOCK_DIR)/synth \
	    SYNTH_THREADS=$(BLOCK_TRIAL_THREADS)
	$(call block_equivalence,$(WINDOW_READY_BLOCK_DIR)/equivalence,$(WINDOW_READY_BLOCK_DIR)/synth/icic_synth.v,\
	    $(WINDOW_READY_BLOCK_DIR)/synth/stages)
