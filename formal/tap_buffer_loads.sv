// ============================================================================
// tap_buffer_loads.sv
// Pass count of every CMAC load in the solver
// ============================================================================

module tap_buffer_loads
  import icic_pkg::*;
#(
  parameter int MAX_PASSES = 1
) (
  input  logic                       clk,
  input  logic                       clk_en,
  input  logic                       rst_n,
  input  logic [NUM_SLOTS*CTX_W-1:0] ctx_q,
  input  logic [NUM_SLOTS-1:0]       ctx_valid,
  input  logic [SEQ_W-1:0]           trk_a_seq,
  input  logic [SEQ_W-1:0]           trk_b_seq,
  input  logic [12:0]                trk_a_pos,
  input  logic [2:0]                 trk_a_gen,
  input  logic [12:0]                trk_b_pos,
  input  logic [2:0]                 trk_b_gen,
  input  logic [2*NUM_SLOTS-1:0]     win_sel_a,
  input  logic [2*NUM_SLOTS-1:0]     win_sel_b,
  input  logic                       gs_a_rd_ack,
  input  logic                       gs_a_rd_valid,
  input  logic [63:0]                gs_a_rd_data,
  input  logic                       gs_b_rd_ack,
  input  logic                       gs_b_rd_valid,
  input  logic [63:0]                gs_b_rd_data,
  input  logic                       rb_paired,
  input  logic [SEQ_W-1:0]           rb_seq,
  input  logic                       rb_done,
  input  logic                       rb_crc_ok,
  input  logic                       rb_complete,
  input  logic                       rx_flush,
  input  logic                       tap_ready,
  input  logic                       st_ready
);

  // --------------------------------------------------------------------------
  // Solver
  // --------------------------------------------------------------------------
  // Elaborated beforehand with the block's array width. Its CMAC units are
  // the stand-in of tap_buffer_unit.sv, which checks every load.
  solver u_solver (
    .clk              (clk),
    .clk_en           (clk_en),
    .rst_n            (rst_n),
    .ctx_q            (ctx_q),
    .ctx_valid        (ctx_valid),
    .trk_a_seq        (trk_a_seq),
    .trk_b_seq        (trk_b_seq),
    .trk_a_pos        (trk_a_pos),
    .trk_a_gen        (trk_a_gen),
    .trk_b_pos        (trk_b_pos),
    .trk_b_gen        (trk_b_gen),
    .win_sel_a        (win_sel_a),
    .win_sel_b        (win_sel_b),
    .gs_a_rd_req      (),
    .gs_a_rd_bank     (),
    .gs_a_rd_addr     (),
    .gs_a_rd_ack      (gs_a_rd_ack),
    .gs_a_rd_valid    (gs_a_rd_valid),
    .gs_a_rd_data     (gs_a_rd_data),
    .gs_b_rd_req      (),
    .gs_b_rd_bank     (),
    .gs_b_rd_addr     (),
    .gs_b_rd_ack      (gs_b_rd_ack),
    .gs_b_rd_valid    (gs_b_rd_valid),
    .gs_b_rd_data     (gs_b_rd_data),
    .rb_paired        (rb_paired),
    .rb_seq           (rb_seq),
    .rb_done          (rb_done),
    .rb_crc_ok        (rb_crc_ok),
    .rb_complete      (rb_complete),
    .rx_flush         (rx_flush),
    .sol_seq          (),
    .sol_end          (),
    .sol_end_seq      (),
    .giveup           (),
    .giveup_seq       (),
    .hist_b           (),
    .inc_missed       (),
    .tap_valid        (),
    .tap_ready        (tap_ready),
    .tap_w            (),
    .tap_local        (),
    .tap_rel          (),
    .tap_pos          (),
    .tap_seq          (),
    .st_valid         (),
    .st_ready         (st_ready),
    .st_seq           (),
    .st_remote_used   (),
    .st_remote_late   (),
    .st_remote_crc_ok (),
    .st_win_a         (),
    .st_win_b         (),
    .wake             ()
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------
  // Every slot's pass count is limited by the register map (task
  // map_passes). The bound is put on all four slots alike, so the order in
  // which the vector fills the array does not matter.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      m_reset_first: assume (!rst_n);

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
    ctx_t slot;

    assign slot = ctx_q[CTX_W*i +: CTX_W];

    always_comb
      m_passes: assume (slot.passes <= 4'(MAX_PASSES));
  end

endmodule
