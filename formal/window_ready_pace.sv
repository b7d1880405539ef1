// ============================================================================
// window_ready_pace.sv
// Branch B pace of the link receiver
// ============================================================================

module window_ready_pace
  import icic_pkg::*;
#(
  parameter bit OPEN  = 1,
  parameter bit COVER = 0
) (
  input  logic                       clk,
  input  logic                       lnk_rx_clk,
  input  logic                       lnk_rx_rst_n,
  input  logic                       rst_n,
  input  logic                       rst_core_n,
  input  logic                       test_mode,
  input  logic [7:0]                 lnk_rx_d,
  input  logic                       lnk_rx_frame,
  input  logic                       clk_en,
  input  logic [31:0]                fifo_b_dout,
  input  logic [NUM_SLOTS*CTX_W-1:0] ctx_q,
  input  logic [NUM_SLOTS-1:0]       ctx_valid,
  input  logic [SEQ_W-1:0]           sol_seq,
  input  logic                       sol_end,
  input  logic [SEQ_W-1:0]           sol_end_seq,
  input  logic                       giveup,
  input  logic [SEQ_W-1:0]           giveup_seq,
  input  logic [SEQ_W-1:0]           eq_seq,
  input  logic [12:0]                eq_pos,
  input  logic                       b_ready
);

  // --------------------------------------------------------------------------
  // Receiver
  // --------------------------------------------------------------------------
  // The synchronizers into the core domain are cut, so the pointer, flush
  // and drop count that the core side sees are free in every cycle.
  logic        b_valid;
  logic [29:0] b_data;

  lnk_rx u_lnk_rx (
    .lnk_rx_clk    (lnk_rx_clk),
    .lnk_rx_rst_n  (lnk_rx_rst_n),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .lnk_rx_d      (lnk_rx_d),
    .lnk_rx_frame  (lnk_rx_frame),
    .clk_core      (clk),
    .clk           (clk),
    .clk_en        (clk_en),
    .rst_core_n    (rst_core_n),
    .fifo_a_clk    (),
    .fifo_a_men    (),
    .fifo_a_wen    (),
    .fifo_a_addr   (),
    .fifo_a_din    (),
    .fifo_b_men    (),
    .fifo_b_ren    (),
    .fifo_b_addr   (),
    .fifo_b_dout   (fifo_b_dout),
    .ctx_q         (ctx_q),
    .ctx_valid     (ctx_valid),
    .sol_seq       (sol_seq),
    .sol_end       (sol_end),
    .sol_end_seq   (sol_end_seq),
    .giveup        (giveup),
    .giveup_seq    (giveup_seq),
    .eq_seq        (eq_seq),
    .eq_pos        (eq_pos),
    .b_valid       (b_valid),
    .b_ready       (b_ready),
    .b_data        (b_data),
    .b_pos         (),
    .b_seq         (),
    .rb_paired     (),
    .rb_seq        (),
    .rb_done       (),
    .rb_crc_ok     (),
    .rb_complete   (),
    .rx_flush      (),
    .inc_crc_err   (),
    .inc_link_drop (),
    .wake          ()
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------
  // While branch B streams, the receiver's clock runs and window B and
  // tracker B are ready in every cycle. OPEN = 0 lets the clock enable and
  // the ready fall in any cycle.
  always_comb
    if (OPEN) begin
      m_clock_on: assume (clk_en);
      m_ready_on: assume (b_ready);
    end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  // Of three transfers in a row, all carry zero
  logic       take;
  logic [1:0] taken_before = '0;
  logic [1:0] zero_before  = '0;

  assign take = b_valid & b_ready;

  always_ff @(posedge clk) begin
    taken_before <= {taken_before[0], take};
    zero_before  <= {zero_before[0], b_data == '0};
  end

  always_comb
    if (take && taken_before == 2'b11)
      a_pace: assert (b_data == '0 && zero_before == 2'b11);

  // Two carriers in a row, and a zero fill of three
  always_comb
    if (COVER) begin
      c_pair:      cover (take && taken_before[0] && b_data != '0 && !zero_before[0]);
      c_fill_run:  cover (take && taken_before == 2'b11);
    end

endmodule
