// ============================================================================
// slot_order_lnk_rx.sv
// Branch B carriers follow their context push
// ============================================================================

module slot_order_lnk_rx
  import icic_pkg::*;
#(
  parameter bit ORDERED = 1
) (
  input  logic                     clk,
  input  logic                     lnk_rx_clk,
  input  logic                     lnk_rx_rst_n,
  input  logic                     rst_n,
  input  logic                     rst_core_n,
  input  logic                     test_mode,
  input  logic [7:0]               lnk_rx_d,
  input  logic                     lnk_rx_frame,
  input  logic                     clk_en,
  input  logic [31:0]              fifo_b_dout,
  input  logic [NUM_SLOTS*CTX_W-1:0] ctx_q,
  input  logic [NUM_SLOTS-1:0]     ctx_valid,
  input  logic [SEQ_W-1:0]         sol_seq,
  input  logic                     sol_end,
  input  logic [SEQ_W-1:0]         sol_end_seq,
  input  logic                     giveup,
  input  logic [SEQ_W-1:0]         giveup_seq,
  input  logic [SEQ_W-1:0]         eq_seq,
  input  logic [12:0]              eq_pos,
  input  logic                     b_ready,
  input  logic [NUM_SLOTS-1:0]     written
);

  // --------------------------------------------------------------------------
  // Receiver
  // --------------------------------------------------------------------------
  // The synchronizers into the core domain are cut, so the pointer, flush
  // and drop count that the core side sees are free in every cycle.
  logic             b_valid;
  logic [SEQ_W-1:0] b_seq;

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
    .b_data        (),
    .b_pos         (),
    .b_seq         (b_seq),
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
  // written is the register map's flag of slots written since reset, which
  // its own proof ties to the valid flags. ORDERED = 0 drops that tie.
  logic [NUM_SLOTS-1:0] written_past = '0;
  logic                 rst_past     = 1'b0;

  always_ff @(posedge clk) begin
    written_past <= written;
    rst_past     <= rst_core_n;
  end

  always_comb begin
    m_reset_clears: assume (rst_core_n || written == '0);
    if (rst_core_n && rst_past)
      m_kept: assume ((written_past & ~written) == '0);
    if (ORDERED)
      m_valid_written: assume ((ctx_valid & ~written) == '0);
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  always_comb
    a_carrier_after_push: assert (!b_valid || written[b_seq]);

endmodule
