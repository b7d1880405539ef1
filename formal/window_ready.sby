# ============================================================================
# window_ready.sby
# Ready mutant of window B, proof tasks
# ============================================================================

[tasks]
choice_paced choice
choice_free choice
choice_cover choice
pace_proof pace pace_prove
pace_stalled pace pace_prove
pace_cover pace

[options]
mode prove
timeout 1800
choice: depth 12
choice_cover: mode cover
choice_cover: depth 16
pace_cover: mode cover
pace_cover: depth 30
pace: multiclock on
choice_free: expect fail
pace_stalled: expect fail

[engines]
choice: smtbmc yices
pace_prove: abc pdr
pace_cover: smtbmc yices

[script]
choice: read_slang --top tracker -G EXT_HIST=1 --ignore-assertions icic_pkg.sv cell_clock_gate_open.sv tracker_update.sv tracker.sv
choice: read_slang --top window --top window_mutant --ignore-assertions icic_pkg.sv window_filter.sv window.sv window_ready_mutant.sv
choice: expose window/calc_valid window/line_first window/line_valid window/line_seq window/fifo_count window/fifo_wr window/fifo_rd
choice: expose window_mutant/calc_valid window_mutant/line_first window_mutant/line_valid window_mutant/line_seq window_mutant/fifo_count window_mutant/fifo_wr window_mutant/fifo_rd
choice_paced: read_slang --top window_ready_miter icic_pkg.sv window_ready_miter.sv
choice_free:  read_slang --top window_ready_miter -G PACED=0 icic_pkg.sv window_ready_miter.sv
choice_cover: read_slang --top window_ready_miter -G COVER=1 icic_pkg.sv window_ready_miter.sv
choice: prep -top window_ready_miter
pace: read_slang --top lnk_rx --ignore-assertions icic_pkg.sv kit_cells.sv cell_clock_mux.sv cell_reset_sync.sv cell_sync.sv crc16.sv lnk_rx.sv
pace: proc
pace: cutpoint lnk_rx/w:wgray_core lnk_rx/w:rx_run_core lnk_rx/w:dgray_core
pace_proof:   read_slang --top window_ready_pace icic_pkg.sv window_ready_pace.sv
pace_stalled: read_slang --top window_ready_pace -G OPEN=0 icic_pkg.sv window_ready_pace.sv
pace_cover:   read_slang --top window_ready_pace -G COVER=1 icic_pkg.sv window_ready_pace.sv
pace: prep -top window_ready_pace

# zeros at the start, as in the other miters
memory_map
setundef -zero -init

[files]
$FORMAL_RTL/icic_pkg.sv
choice: formal/cell_clock_gate_open.sv
choice: $FORMAL_RTL/tracker_update.sv
choice: $FORMAL_RTL/tracker.sv
choice: $FORMAL_RTL/window_filter.sv
choice: $FORMAL_RTL/window.sv
choice: build/formal/mutants/window_ready_mutant.sv
choice: formal/window_ready_miter.sv
pace: tb/kit_cells.sv
pace: $FORMAL_RTL/cell_clock_mux.sv
pace: $FORMAL_RTL/cell_reset_sync.sv
pace: $FORMAL_RTL/cell_sync.sv
pace: $FORMAL_RTL/crc16.sv
pace: $FORMAL_RTL/lnk_rx.sv
pace: formal/window_ready_pace.sv
