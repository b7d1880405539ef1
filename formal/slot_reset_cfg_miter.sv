// ============================================================================
// slot_reset_cfg_miter.sv
// Register map against its slot reset mutant
// ============================================================================

module slot_reset_cfg_miter
  import icic_pkg::*;
#(
  parameter bit MASKED = 1
) (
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
  input  logic                 inc_hdr_err,
  input  logic                 inc_crc_err,
  input  logic                 inc_missed,
  input  logic                 inc_link_drop,
  input  logic                 inc_read_drop,
  input  logic                 hist_a_valid,
  input  logic                 hist_b_valid,
  input  logic                 rx_flush,
  input  logic                 tx_running,
  input  logic [7:0]           wake
);

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------
  logic [15:0]          rdata   [2];
  ctx_t [0:NUM_SLOTS-1] ctx     [2];
  logic [NUM_SLOTS-1:0] valid   [2];
  logic                 link_en [2];
  logic [7:0]           enables [2];

  // Both copies are elaborated with the block's parameters beforehand.
  cfg_regs u_rtl (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (rdata[0]),
    .ctx_push        (ctx_push),
    .ctx_push_seq    (ctx_push_seq),
    .ctx_release     (ctx_release),
    .ctx_release_seq (ctx_release_seq),
    .ctx_q           (ctx[0]),
    .ctx_valid       (valid[0]),
    .mode_link_en    (link_en[0]),
    .inc_hdr_err     (inc_hdr_err),
    .inc_crc_err     (inc_crc_err),
    .inc_missed      (inc_missed),
    .inc_link_drop   (inc_link_drop),
    .inc_read_drop   (inc_read_drop),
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
    .en_solver       (enables[0][0]),
    .en_eq           (enables[0][1]),
    .en_window_a     (enables[0][2]),
    .en_window_b     (enables[0][3]),
    .en_tracker_a    (enables[0][4]),
    .en_tracker_b    (enables[0][5]),
    .en_tx           (enables[0][6]),
    .en_rx           (enables[0][7])
  );

  cfg_regs_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (rdata[1]),
    .ctx_push        (ctx_push),
    .ctx_push_seq    (ctx_push_seq),
    .ctx_release     (ctx_release),
    .ctx_release_seq (ctx_release_seq),
    .ctx_q           (ctx[1]),
    .ctx_valid       (valid[1]),
    .mode_link_en    (link_en[1]),
    .inc_hdr_err     (inc_hdr_err),
    .inc_crc_err     (inc_crc_err),
    .inc_missed      (inc_missed),
    .inc_link_drop   (inc_link_drop),
    .inc_read_drop   (inc_read_drop),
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
    .en_solver       (enables[1][0]),
    .en_eq           (enables[1][1]),
    .en_window_a     (enables[1][2]),
    .en_window_b     (enables[1][3]),
    .en_tracker_a    (enables[1][4]),
    .en_tracker_b    (enables[1][5]),
    .en_tx           (enables[1][6]),
    .en_rx           (enables[1][7])
  );

  // --------------------------------------------------------------------------
  // Slots written since reset
  // --------------------------------------------------------------------------
  logic [NUM_SLOTS-1:0] written;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      written <= '0;
    else if (ctx_push)
      written[ctx_push_seq] <= 1'b1;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Every output agrees except the override enable of slot 2, which agrees
  // once the slot has been written. A valid slot has been written. MASKED = 0
  // compares slot 2 whole, which must fail.
  ctx_t ctx_masked;

  always_comb begin
    ctx_masked = ctx[1][2];
    if (MASKED)
      ctx_masked.win_ovr_en = ctx[0][2].win_ovr_en;
  end

  always_comb begin
    a_rdata:    assert (rdata[0] == rdata[1]);
    a_valid:    assert (valid[0] == valid[1]);
    a_link_en:  assert (link_en[0] == link_en[1]);
    a_enables:  assert (enables[0] == enables[1]);
    a_slot_0:   assert (ctx[0][0] == ctx[1][0]);
    a_slot_1:   assert (ctx[0][1] == ctx[1][1]);
    a_slot_3:   assert (ctx[0][3] == ctx[1][3]);
    a_slot_2:   assert (ctx[0][2] == ctx_masked);
    a_override: assert (!written[2] || ctx[0][2].win_ovr_en == ctx[1][2].win_ovr_en);
    a_written:  assert ((valid[0] & ~written) == '0);
  end

endmodule
