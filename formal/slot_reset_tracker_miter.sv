// ============================================================================
// slot_reset_tracker_miter.sv
// Tracker against its slot reset mutant
// ============================================================================

module slot_reset_tracker_miter
  import icic_pkg::*;
#(
  parameter bit ORDERED = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clk_en,
  input  logic                 s_valid,
  input  carrier_t             s_data,
  input  logic [POS_W-1:0]     s_pos,
  input  logic [SEQ_W-1:0]     s_seq,
  input  logic [1:0]           hist_in,
  input  logic [191:0]         mem_dout,
  input  logic                 rd_req,
  input  logic [1:0]           rd_bank,
  input  logic [9:0]           rd_addr,
  input  ctx_t [0:NUM_SLOTS-1] ctx,
  input  logic                 written,
  input  logic                 stale_override
);

  // --------------------------------------------------------------------------
  // Contexts as the mutant gives them
  // --------------------------------------------------------------------------
  // Until slot 2 is written after a reset, the mutant's override enable of
  // that slot holds whatever it held before, here any value in any cycle.
  ctx_t [0:NUM_SLOTS-1] ctx_mutant;

  always_comb begin
    ctx_mutant = ctx;
    if (!written)
      ctx_mutant[2].win_ovr_en = stale_override;
  end

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------
  // written is the register map's own flag: cleared by reset, set by the
  // push of slot 2, and kept until the next reset. ORDERED = 1 adds the
  // order of the block: a carrier of a symbol reaches the tracker only
  // after its context has been pushed.
  logic written_past = 1'b0;
  logic rst_n_past   = 1'b0;

  always_ff @(posedge clk) begin
    written_past <= written;
    rst_n_past   <= rst_n;
  end

  always_comb begin
    m_reset_clears: assume (rst_n || !written);
    if (rst_n && rst_n_past)
      m_kept: assume (!written_past || written);
    if (ORDERED)
      m_ordered: assume (!(s_valid && clk_en && s_seq == 2'd2) || written);
  end

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------
  // The trackers were elaborated beforehand, so their array ports are flat.
  logic         s_ready  [2];
  logic [1:0]   hist_out [2];
  logic [7:0]   win_sel  [2];
  logic [2:0]   mem_men  [2];
  logic [2:0]   mem_wen  [2];
  logic [2:0]   mem_ren  [2];
  logic [29:0]  mem_addr [2];
  logic [191:0] mem_din  [2];
  logic         rd_ack   [2];
  logic         rd_valid [2];
  logic [63:0]  rd_data  [2];
  logic [1:0]   prog_seq [2];
  logic [12:0]  prog_pos [2];
  logic [2:0]   prog_gen [2];
  logic         wake     [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    tracker u_tracker (
      .clk      (clk),
      .clk_en   (clk_en),
      .rst_n    (rst_n),
      .test_mode (1'b0),
      .ctx_q    (copy == 0 ? ctx : ctx_mutant),
      .s_valid  (s_valid),
      .s_ready  (s_ready[copy]),
      .s_data   (s_data),
      .s_pos    (s_pos),
      .s_seq    (s_seq),
      .hist_in  (hist_in),
      .hist_out (hist_out[copy]),
      .win_sel  (win_sel[copy]),
      .mem_men  (mem_men[copy]),
      .mem_wen  (mem_wen[copy]),
      .mem_ren  (mem_ren[copy]),
      .mem_addr (mem_addr[copy]),
      .mem_din  (mem_din[copy]),
      .mem_dout (mem_dout),
      .rd_req   (rd_req),
      .rd_bank  (rd_bank),
      .rd_addr  (rd_addr),
      .rd_ack   (rd_ack[copy]),
      .rd_valid (rd_valid[copy]),
      .rd_data  (rd_data[copy]),
      .prog_seq (prog_seq[copy]),
      .prog_pos (prog_pos[copy]),
      .prog_gen (prog_gen[copy]),
      .wake     (wake[copy])
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_comb begin
    a_s_ready:  assert (s_ready[0] == s_ready[1]);
    a_hist_out: assert (hist_out[0] == hist_out[1]);
    a_win_sel:  assert (win_sel[0] == win_sel[1]);
    a_mem_men:  assert (mem_men[0] == mem_men[1]);
    a_mem_wen:  assert (mem_wen[0] == mem_wen[1]);
    a_mem_ren:  assert (mem_ren[0] == mem_ren[1]);
    a_mem_addr: assert (mem_addr[0] == mem_addr[1]);
    a_mem_din:  assert (mem_din[0] == mem_din[1]);
    a_rd_ack:   assert (rd_ack[0] == rd_ack[1]);
    a_rd_valid: assert (rd_valid[0] == rd_valid[1]);
    a_rd_data:  assert (rd_data[0] == rd_data[1]);
    a_prog_seq: assert (prog_seq[0] == prog_seq[1]);
    a_prog_pos: assert (prog_pos[0] == prog_pos[1]);
    a_prog_gen: assert (prog_gen[0] == prog_gen[1]);
    a_wake:     assert (wake[0] == wake[1]);
  end

endmodule
