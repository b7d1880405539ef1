# ============================================================================
# formal.mk
# Proofs of the surviving mutants and of single units
# ============================================================================

BUILD         ?= build
SBY           ?= sby
YOSYS         ?= yosys
FORMAL_DIR    := $(BUILD)/formal
FORMAL_REAL    = $(or $(realpath $(BUILD)),$(error no build folder $(BUILD)))/formal
MUTANT_SRC    := $(FORMAL_DIR)/mutants
CLAMP_SITE    := if (rounded > 17'sd32767)

# The proofs read the RTL in FORMAL_RTL. The .sby files name their sources
# through this variable, so sby must run with it exported.
FORMAL_RTL    ?= rtl
export FORMAL_RTL
FORMAL_SOURCES := $(wildcard $(FORMAL_RTL)/*.sv)

.PHONY: mutant-proofs clamp-proofs slot-reset-proofs slot-order-proofs slot-readers
.PHONY: pick-proofs buffer-proofs eq-mac-proof
.PHONY: clamp-equivalence pick-equivalence slot-reset-equivalence

mutant-proofs: clamp-proofs slot-reset-proofs slot-order-proofs slot-readers pick-proofs buffer-proofs \
               window-ready-proofs one-pass-proofs
	@echo "mutant proofs: PASS, every task gave its expected verdict"

# ----------------------------------------------------------------------------
# Array width of the block
# ----------------------------------------------------------------------------
# The proofs take the block's default array width from icic.sv and the pass
# maximum from the package's own pass_max(), so that they follow the RTL.
# The option file is read by the register map tasks of sby.
BLOCK_NUM_MACS = $(shell sed -n 's/^ *parameter int NUM_MACS *= *\([0-9][0-9]*\) *$$/\1/p' $(FORMAL_RTL)/icic.sv)
BLOCK_PASS_MAX = icic_pkg::pass_max($(BLOCK_NUM_MACS))

$(FORMAL_DIR)/block_width.f: FORCE
	mkdir -p $(FORMAL_DIR)
	test "$(words $(BLOCK_NUM_MACS))" = 1 \
	    || { echo "NUM_MACS not found once in $(FORMAL_RTL)/icic.sv"; exit 1; }
	echo "-G NUM_MACS=$(BLOCK_NUM_MACS) -G PASS_MAX=$(BLOCK_PASS_MAX)" > $@

# ----------------------------------------------------------------------------
# Window clamp
# ----------------------------------------------------------------------------
# The survivor holds the upper clamp's condition at 0. Limits 32766 and
# 32765 bracket the largest output that 14-bit carriers reach (32766), so
# the first must prove and the second must fail.
# The mutants are written again on every run, since FORMAL_RTL can change
# without their source getting newer.
$(MUTANT_SRC)/window_filter_%.sv: $(FORMAL_SOURCES) formal/make_mutant.py FORCE
	mkdir -p $(MUTANT_SRC)
	python3 formal/make_mutant.py $(FORMAL_RTL)/window_filter.sv $@ \
	    --module window_filter --rename window_filter_mutant \
	    --old "$(CLAMP_SITE)" \
	    --new "$(if $(filter stuck,$*),if (1'b0),if (rounded > 17'sd$*))"

clamp-proofs: $(foreach variant,stuck 32766 32765,$(MUTANT_SRC)/window_filter_$(variant).sv)
	$(foreach task,survivor limit_32766 limit_32765,\
	    $(SBY) -f -d $(FORMAL_DIR)/window_clamp_$(task) formal/window_clamp.sby $(task) \
	        > $(FORMAL_DIR)/window_clamp_$(task).log 2>&1 \
	        || { tail -5 $(FORMAL_DIR)/window_clamp_$(task).log; exit 1; };)
	grep -h "DONE" $(FORMAL_DIR)/window_clamp_*.log

# The equivalence checker on the same question. It pairs the registers by
# name and cannot use the range of the last stage, so the survivor ends
# without an answer (exit 2) and the target fails. It is kept as a trial,
# outside mutant-proofs. CLAMP_VARIANT=32765 gives the mutant that is seen,
# which must end NOT-EQUIVALENT.
CLAMP_VARIANT ?= stuck
CLAMP_EQ_DIR   = $(FORMAL_REAL)/clamp_equivalence

clamp-equivalence: JOB_MODE := settled
clamp-equivalence: $(MUTANT_SRC)/window_filter_$(CLAMP_VARIANT).sv
	rm -rf $(CLAMP_EQ_DIR)
	$(call unit_netlist,$(CLAMP_EQ_DIR),window_filter,,$(FORMAL_RTL)/window_filter.sv,golden.v)
	$(call unit_netlist,$(CLAMP_EQ_DIR),window_filter_mutant,,$<,netlist.v)
	$(call unit_equivalence,$(CLAMP_EQ_DIR),$(NETLIST_JOB),window_filter,window_filter_mutant,\
	    $(if $(filter stuck,$(CLAMP_VARIANT)),0,1))

# ----------------------------------------------------------------------------
# Slot reset: register map, trackers, carrier order
# ----------------------------------------------------------------------------
SLOT_RESET_TASKS := cfg_proof cfg_unmasked tracker_a tracker_b tracker_a_unordered
SLOT_ORDER_TASKS := ingest_proof ingest_next_slot lnk_rx_proof lnk_rx_unordered

slot-reset-proofs: $(FORMAL_SOURCES) $(FORMAL_DIR)/block_width.f
	$(foreach task,$(SLOT_RESET_TASKS),\
	    $(SBY) -f -d $(FORMAL_DIR)/slot_reset_$(task) formal/slot_reset.sby $(task) \
	        > $(FORMAL_DIR)/slot_reset_$(task).log 2>&1 \
	        || { tail -5 $(FORMAL_DIR)/slot_reset_$(task).log; exit 1; };)
	grep -h "DONE" $(FORMAL_DIR)/slot_reset_*.log

slot-order-proofs: $(FORMAL_SOURCES)
	mkdir -p $(FORMAL_DIR)
	$(foreach task,$(SLOT_ORDER_TASKS),\
	    $(SBY) -f -d $(FORMAL_DIR)/slot_order_$(task) formal/slot_order.sby $(task) \
	        > $(FORMAL_DIR)/slot_order_$(task).log 2>&1 \
	        || { tail -5 $(FORMAL_DIR)/slot_order_$(task).log; exit 1; };)
	grep -h "DONE" $(FORMAL_DIR)/slot_order_*.log

# Readers of one context bit in the whole block. Bit 188 of u_cfg.ctx_q is
# the override enable of slot 2 and must reach the trackers alone; bit 195,
# the role of slot 2, must be found in other units. The solver uses
# b_active ahead of its declaration, which the reader allows.
READER_RTL  = $(FORMAL_RTL)/icic_pkg.sv tb/kit_cells.sv formal/sram_boxes.sv \
              $(filter-out $(FORMAL_RTL)/icic_pkg.sv $(FORMAL_RTL)/sram_%,\
                  $(sort $(wildcard $(FORMAL_RTL)/*.sv)))

slot-readers: $(FORMAL_SOURCES)
	mkdir -p $(FORMAL_DIR)/readers
	$(YOSYS) -q -l $(FORMAL_DIR)/readers/yosys.log -p "read_slang --top icic --ignore-assertions \
	    --allow-use-before-declare --empty-blackboxes $(READER_RTL); proc; opt_clean; write_json $(FORMAL_DIR)/readers/icic.json"
	python3 formal/ctx_readers.py $(FORMAL_DIR)/readers/icic.json --net u_cfg.ctx_q --bit 188 \
	    --allow cfg_regs.sv tracker.sv | tee $(FORMAL_DIR)/readers/override_slot_2.txt
	if python3 formal/ctx_readers.py $(FORMAL_DIR)/readers/icic.json --net u_cfg.ctx_q --bit 195 \
	    --allow cfg_regs.sv tracker.sv > $(FORMAL_DIR)/readers/role_slot_2.txt; then \
	    echo "role of slot 2 read by the trackers alone, so the reader search is broken"; exit 1; fi
	tail -1 $(FORMAL_DIR)/readers/role_slot_2.txt
	grep -q " [1-9][0-9]* outside" $(FORMAL_DIR)/readers/role_slot_2.txt

# ----------------------------------------------------------------------------
# Reply queue pick
# ----------------------------------------------------------------------------
# Survivor 8 holds eligible[4] at 1 in the pick of out_port. The bad input
# holds eligible[0] at 0, which must be seen at the ports.
PICK_SITE  := pick[i]   = eligible[i] & ~found;
PICK_TASKS := pick_proof pick_unordered pick_entry_0

$(MUTANT_SRC)/out_port_eligible_%.sv: $(FORMAL_SOURCES) formal/make_mutant.py FORCE
	mkdir -p $(MUTANT_SRC)
	python3 formal/make_mutant.py $(FORMAL_RTL)/out_port.sv $@ \
	    --module out_port --rename out_port_mutant --old "$(PICK_SITE)" \
	    --new "pick[i]   = ((i == $(word 1,$(subst _, ,$*))) ? 1'b$(word 2,$(subst _, ,$*)) : eligible[i]) & ~found;"

pick-proofs: $(MUTANT_SRC)/out_port_eligible_4_1.sv $(MUTANT_SRC)/out_port_eligible_0_0.sv \
             $(FORMAL_DIR)/block_width.f
	$(foreach task,$(PICK_TASKS),\
	    $(SBY) -f -d $(FORMAL_DIR)/reply_pick_$(task) formal/reply_pick.sby $(task) \
	        > $(FORMAL_DIR)/reply_pick_$(task).log 2>&1 \
	        || { tail -5 $(FORMAL_DIR)/reply_pick_$(task).log; exit 1; };)
	grep -h "DONE" $(FORMAL_DIR)/reply_pick_*.log

# ----------------------------------------------------------------------------
# CMAC tap buffer
# ----------------------------------------------------------------------------
# Survivor 96 held the write buffer select of u_cmac[0] at 0. The unit now
# builds its second buffer and the select only for a pass maximum above 1.
# At the block's width the mutant must therefore be the same unit, and at
# ten units (pass maximum 5) the checker must find the difference.
BUFFER_SITE   := acc_buf_q <= pr_buf_q;
BUFFER_DIR     = $(FORMAL_REAL)/tap_buffer
WIDE_PASS_MAX := icic_pkg::pass_max(10)

$(MUTANT_SRC)/cmac_buffer_0.sv: $(FORMAL_SOURCES) formal/make_mutant.py FORCE
	mkdir -p $(MUTANT_SRC)
	python3 formal/make_mutant.py $(FORMAL_RTL)/cmac.sv $@ \
	    --module cmac --rename cmac_mutant --old "$(BUFFER_SITE)" --new "acc_buf_q <= 1'b0;"

BUFFER_SOURCES = $(FORMAL_RTL)/icic_pkg.sv $(FORMAL_RTL)/cell_clock_gate.sv $(FORMAL_RTL)/cmac.sv
MUTANT_SOURCES = $(FORMAL_RTL)/icic_pkg.sv $(FORMAL_RTL)/cell_clock_gate.sv $(MUTANT_SRC)/cmac_buffer_0.sv

buffer-proofs: $(MUTANT_SRC)/cmac_buffer_0.sv $(FORMAL_DIR)/block_width.f
	$(call unit_reference,$(BUFFER_DIR)_block,cmac,PASS_MAX=$(BLOCK_PASS_MAX),$(BUFFER_SOURCES))
	$(call unit_netlist,$(BUFFER_DIR)_block,cmac_mutant,PASS_MAX=$(BLOCK_PASS_MAX),$(MUTANT_SOURCES),netlist.v)
	$(call unit_equivalence,$(BUFFER_DIR)_block,$(UNIT_JOB),cmac,cmac_mutant,0)
	$(call unit_reference,$(BUFFER_DIR)_wide,cmac,PASS_MAX=$(WIDE_PASS_MAX),$(BUFFER_SOURCES))
	$(call unit_netlist,$(BUFFER_DIR)_wide,cmac_mutant,PASS_MAX=$(WIDE_PASS_MAX),$(MUTANT_SOURCES),netlist.v)
	$(call unit_equivalence,$(BUFFER_DIR)_wide,$(UNIT_JOB),cmac,cmac_mutant,1)

# ----------------------------------------------------------------------------
# Equalizer multiplier
# ----------------------------------------------------------------------------
# eq_mac alone, synthesized with the block's register settings, is proved
# against its RTL register by register. The data cones of its product
# registers in a block netlist (MULTIPLIER_NETLIST, a layout's netlist for
# sign-off) are then proved against the same cones of the unit's cells. A
# gate changed in the cone of prod_im must fail in both jobs.
EQ_MAC_DIR          = $(FORMAL_REAL)/eq_mac
MULTIPLIER_NETLIST ?= $(NETLIST)
PRODUCTS           := prod_(re|im)\[

eq-mac-proof: JOB_CLOCKS :=
eq-mac-proof: $(FORMAL_RTL)/eq_mac.sv $(MULTIPLIER_NETLIST)
	$(call unit_reference,$(EQ_MAC_DIR),eq_mac,,$<)
	$(call unit_netlist,$(EQ_MAC_DIR),eq_mac,,$<,netlist.v)
	$(call unit_equivalence,$(EQ_MAC_DIR),$(UNIT_JOB),eq_mac,eq_mac,0)

	$(call unit_reference,$(EQ_MAC_DIR)_fault,eq_mac,,$<)
	python3 scripts/swap_gate.py $(EQ_MAC_DIR)/in/netlist.v $(EQ_MAC_DIR)_fault/in/netlist.v \
	    --register prod_im --instance-file $(EQ_MAC_DIR)_fault/changed.txt
	$(call unit_equivalence,$(EQ_MAC_DIR)_fault,$(UNIT_JOB),eq_mac,eq_mac,1)
	$(call suspect_named,$(EQ_MAC_DIR)_fault,$(EQ_MAC_DIR)_fault/changed.txt)

	rm -rf $(EQ_MAC_DIR)_cones
	mkdir -p $(EQ_MAC_DIR)_cones/in
	python3 formal/register_cone.py $(EQ_MAC_DIR)/in/netlist.v $(EQ_MAC_DIR)_cones/in/golden.v \
	    --registers '$(PRODUCTS)' --module eq_mac_products
	python3 formal/register_cone.py $(MULTIPLIER_NETLIST) $(EQ_MAC_DIR)_cones/in/netlist.v \
	    --prefix u_eq.u_mac. --registers '$(PRODUCTS)' --module eq_mac_products
	$(call unit_equivalence,$(EQ_MAC_DIR)_cones,$(NETLIST_JOB),eq_mac_products,eq_mac_products,0)

	rm -rf $(EQ_MAC_DIR)_cones_fault
	mkdir -p $(EQ_MAC_DIR)_cones_fault/in
	cp $(EQ_MAC_DIR)_cones/in/golden.v $(EQ_MAC_DIR)_cones_fault/in/
	python3 scripts/swap_gate.py $(MULTIPLIER_NETLIST) $(EQ_MAC_DIR)_cones_fault/changed.v \
	    --register u_eq.u_mac.prod_im --instance-file $(EQ_MAC_DIR)_cones_fault/changed.txt
	python3 formal/register_cone.py $(EQ_MAC_DIR)_cones_fault/changed.v $(EQ_MAC_DIR)_cones_fault/in/netlist.v \
	    --prefix u_eq.u_mac. --registers '$(PRODUCTS)' --module eq_mac_products
	$(call unit_equivalence,$(EQ_MAC_DIR)_cones_fault,$(NETLIST_JOB),eq_mac_products,eq_mac_products,1)
	$(call suspect_named,$(EQ_MAC_DIR)_cones_fault,$(EQ_MAC_DIR)_cones_fault/changed.txt)
	@echo "eq_mac proof: PASS"

# ----------------------------------------------------------------------------
# Block trials of the checker
# ----------------------------------------------------------------------------
# Survivors 8 and 10 are unobservable only in the block, so the checker was
# tried on the block netlist with the mutant against the RTL. Both trials
# end without an answer (exit 2), because the claims rest on invariants of
# the queue and of the slot flags, and they stay outside mutant-proofs.
PICK_BLOCK_DIR = $(FORMAL_REAL)/block_pick
SLOT_BLOCK_DIR = $(FORMAL_REAL)/block_slot_reset

pick-equivalence: $(NETLIST)
	rm -rf $(PICK_BLOCK_DIR)
	mkdir -p $(PICK_BLOCK_DIR)/rtl
	cp $(FORMAL_RTL)/*.sv $(PICK_BLOCK_DIR)/rtl/
	python3 formal/make_mutant.py $(FORMAL_RTL)/out_port.sv $(PICK_BLOCK_DIR)/rtl/out_port.sv \
	    --module out_port --rename out_port --old "$(PICK_SITE)" \
	    --new "pick[i]   = ((i == 4) ? 1'b1 : eligible[i]) & ~found;"
	$(MAKE) synth RTL_DIR=$(PICK_BLOCK_DIR)/rtl SYNTH_DIR=$(PICK_BLOCK_DIR)/synth \
	    SYNTH_THREADS=$(BLOCK_TRIAL_THREADS)
	$(call block_equivalence,$(PICK_BLOCK_DIR)/equivalence,$(PICK_BLOCK_DIR)/synth/icic_synth.v,\
	    $(PICK_BLOCK_DIR)/synth/stages)

# The mutated netlist of the sign-off check drops the reset of one flop, so
# the trial ties the reset pin of that flop in a copy of the block netlist.
slot-reset-equivalence: $(NETLIST)
	rm -rf $(SLOT_BLOCK_DIR)
	mkdir -p $(SLOT_BLOCK_DIR)
	python3 formal/tie_reset.py $(NETLIST) $(SLOT_BLOCK_DIR)/icic_synth.v \
	    --register 'u_cfg.ctx_q[188]'
	$(call block_equivalence,$(SLOT_BLOCK_DIR)/equivalence,$(SLOT_BLOCK_DIR)/icic_synth.v,$(SYNTH_DIR)/stages)

# ----------------------------------------------------------------------------
# Window B ready
# ----------------------------------------------------------------------------
include formal/window_ready.mk

# ----------------------------------------------------------------------------
# One pass per load
# ----------------------------------------------------------------------------
include formal/one_pass.mk

# ----------------------------------------------------------------------------
# Checker commands
# ----------------------------------------------------------------------------
include tools/formal.mk
