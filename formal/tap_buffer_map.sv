// ============================================================================
// tap_buffer_map.sv
// Pass count of every context slot in the register map
// ============================================================================

module tap_buffer_map
  import icic_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reg_wr,
  input  logic                 reg_rd,
  input  logic [7:0]           reg_addr,
  input  logic [15:0]          reg_wdata,
  input  logic                 ctx_push,
  input  logic [SEQ_W-1:0]     ctx_push_seq,
  input  logic                 ctx_release,
  input  logic [SEQ_W-1:0]     ctx_release_seq,
  input  logic [4:0]           incs,
  input  logic                 hist_a_valid,
  input  logic                 hist_b_valid,
  input  logic                 rx_flush,
  input  logic                 tx_running,
  input  logic [7:0]           wake
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  // Elaborated beforehand with the block's parameters or a wider array's.
  ctx_t [0:NUM_SLOTS-1] ctx;

  cfg_regs u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (),
    .ctx_push        (ctx_push),
    .ctx_push_seq    (ctx_push_seq),
    .ctx_release     (ctx_release),
    .ctx_release_seq (ctx_release_seq),
    .ctx_q           (ctx),
    .ctx_valid       (),
    .mode_link_en    (),
    .inc_hdr_err     (incs[0]),
    .inc_crc_err     (incs[1]),
    .inc_missed      (incs[2]),
    .inc_link_drop   (incs[3]),
    .inc_read_drop   (incs[4]),
    .hist_a_valid    (hist_a_valid),
    .hist_b_valid    (hist_b_valid),
    .rx_flush        (rx_flush),
    .tx_running      (tx_running),
    .wake_solver     (wake[0]),
    .wake_eq         (wake[1]),
    .wake_window_a   (wake[2]),
    .wake_window_b   (wake[3]),
    .wake_tracker_a  (wake[4]),
    .wake_tracker_b  (wake[5]),
    .wake_tx         (wake[6]),
    .wake_rx         (wake[7]),
    .en_solver       (),
    .en_eq           (),
    .en_window_a     (),
    .en_window_b     (),
    .en_tracker_a    (),
    .en_tracker_b    (),
    .en_tx           (),
    .en_rx           ()
  );

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      m_reset_first: assume (!rst_n);

  for (genvar i = 0; i < NUM_SLOTS; i++) begin : g_slot
    always_comb
      a_one_pass: assert (ctx[i].passes <= 4'd1);
  end

endmodule
