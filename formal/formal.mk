# ============================================================================
# formal.mk
# Proofs of the surviving mutants
# ============================================================================

BUILD         ?= build
SBY           ?= sby
YOSYS         ?= yosys
FORMAL_DIR    := $(BUILD)/formal
MUTANT_SRC    := $(FORMAL_DIR)/mutants
CLAMP_SITE    := if (rounded > 17'sd32767)

# The proofs read the RTL in FORMAL_RTL. The .sby files name their sources
# through this variable, so sby must run with it exported.
FORMAL_RTL    ?= rtl
export FORMAL_RTL
FORMAL_SOURCES := $(wildcard $(FORMAL_RTL)/*.sv)

.PHONY: mutant-proofs clamp-proofs slot-reset-proofs slot-order-proofs slot-readers
.PHONY: pick-proofs

mutant-proofs: clamp-proofs slot-reset-proofs slot-order-proofs slot-readers pick-proofs
	@echo "mutant proofs: all tasks gave their expected verdict"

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

# ----------------------------------------------------------------------------
# Slot reset: register map, trackers, carrier order
# ----------------------------------------------------------------------------
SLOT_RESET_TASKS := cfg_proof cfg_unmasked tracker_a tracker_b tracker_a_unordered
SLOT_ORDER_TASKS := ingest_proof ingest_next_slot lnk_rx_proof lnk_rx_unordered

slot-reset-proofs: $(FORMAL_SOURCES)
	mkdir -p $(FORMAL_DIR)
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
# the role of slot 2, must be found in other units. The solver of release
# 1.1 uses b_active ahead of its declaration, which the reader allows.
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

pick-proofs: $(MUTANT_SRC)/out_port_eligible_4_1.sv $(MUTANT_SRC)/out_port_eligible_0_0.sv
	$(foreach task,$(PICK_TASKS),\
	    $(SBY) -f -d $(FORMAL_DIR)/reply_pick_$(task) formal/reply_pick.sby $(task) \
	        > $(FORMAL_DIR)/reply_pick_$(task).log 2>&1 \
	        || { tail -5 $(FORMAL_DIR)/reply_pick_$(task).log; exit 1; };)
	grep -h "DONE" $(FORMAL_DIR)/reply_pick_*.log

# ----------------------------------------------------------------------------
# Equivalence trial, with the tools
# ----------------------------------------------------------------------------
include tools/formal.mk
