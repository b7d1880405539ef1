# ============================================================================
# slot_order.sby
# Carrier order against context pushes, proof tasks
# ============================================================================

[tasks]
ingest_proof ingest
ingest_next_slot ingest
lnk_rx_proof lnk_rx
lnk_rx_unordered lnk_rx

[options]
mode prove
timeout 1800
lnk_rx: multiclock on
lnk_rx_unordered: expect fail
ingest_next_slot: expect fail

[engines]
abc pdr

[script]
ingest: read_slang --top ingest --ignore-assertions icic_pkg.sv ingest.sv
ingest_proof: read_slang --top slot_order_ingest icic_pkg.sv slot_order_ingest.sv
ingest_next_slot: read_slang --top slot_order_ingest -G OFFSET=1 icic_pkg.sv slot_order_ingest.sv
ingest: prep -top slot_order_ingest
lnk_rx: read_slang --top lnk_rx --ignore-assertions icic_pkg.sv kit_cells.sv cell_clock_mux.sv cell_reset_sync.sv cell_sync.sv crc16.sv lnk_rx.sv
lnk_rx: proc
lnk_rx: cutpoint lnk_rx/w:wgray_core lnk_rx/w:rx_run_core lnk_rx/w:dgray_core
lnk_rx_proof: read_slang --top slot_order_lnk_rx icic_pkg.sv slot_order_lnk_rx.sv
lnk_rx_unordered: read_slang --top slot_order_lnk_rx -G ORDERED=0 icic_pkg.sv slot_order_lnk_rx.sv
lnk_rx: prep -top slot_order_lnk_rx

# zeros at the start, as in the miters
memory_map
setundef -zero -init

[files]
$FORMAL_RTL/icic_pkg.sv
ingest: $FORMAL_RTL/ingest.sv
ingest: formal/slot_order_ingest.sv
lnk_rx: tb/kit_cells.sv
lnk_rx: $FORMAL_RTL/cell_clock_mux.sv
lnk_rx: $FORMAL_RTL/cell_reset_sync.sv
lnk_rx: $FORMAL_RTL/cell_sync.sv
lnk_rx: $FORMAL_RTL/crc16.sv
lnk_rx: $FORMAL_RTL/lnk_rx.sv
lnk_rx: formal/slot_order_lnk_rx.sv
