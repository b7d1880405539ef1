// ============================================================================
// reply_pick_miter.sv
// Output port against its reply pick mutant
// ============================================================================

module reply_pick_miter
  import icic_pkg::*;
#(
  parameter int NUM_MACS,
  parameter int PASS_MAX,
  parameter bit ORDERED  = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [31:0]                car_in_data,
  input  logic                       car_in_valid,
  input  logic [15:0]                reg_rdata,
  input  logic [NUM_SLOTS*CTX_W-1:0] ctx_q,
  input  logic [NUM_SLOTS-1:0]       any_valid,
  input  logic [SEQ_W-1:0]           eq_seq,
  input  logic [12:0]                eq_pos,
  input  logic                       a_ready,
  input  logic                       t_ready,

  input  logic                       inc_crc_err,
  input  logic                       inc_missed,
  input  logic                       inc_link_drop,
  input  logic                       hist_a_valid,
  input  logic                       hist_b_valid,
  input  logic                       rx_flush,
  input  logic                       tx_running,
  input  logic [7:0]                 wake,

  input  logic                       c_valid,
  input  logic [31:0]                c_data,
  input  logic [7:0]                 c_rel,
  input  logic                       st_valid,
  input  logic [SEQ_W-1:0]           st_seq,
  input  logic                       st_remote_used,
  input  logic                       st_remote_late,
  input  logic                       st_remote_crc_ok,
  input  logic [1:0]                 st_win_a,
  input  logic [1:0]                 st_win_b,
  input  logic                       car_out_ready,

  output logic [4:0]                 same,
  output logic [9:0]                 kept
);

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------
  // The contexts and the read data are free. The valid flags, the pushes
  // and the tags of the reads are those of the block.
  ctx_t                 slots [NUM_SLOTS];

  for (genvar t = 0; t < NUM_SLOTS; t++) begin : g_slot
    assign slots[t] = ctx_q[CTX_W*t +: CTX_W];
  end

  logic                 reg_wr;
  logic                 reg_rd;
  logic [7:0]           reg_addr;
  logic [15:0]          reg_wdata;
  logic                 ctx_push;
  logic [SEQ_W-1:0]     ctx_push_seq;
  logic [NUM_SLOTS-1:0] ctx_valid;
  logic                 inc_hdr_err;

  logic                 rd_push;
  logic                 rd_push_tagged;
  logic [SEQ_W-1:0]     rd_push_seq;
  logic [7:0]           rd_push_addr;
  logic [15:0]          rd_push_data;

  ingest u_ingest (
    .clk            (clk),
    .rst_n          (rst_n),
    .car_in_data    (car_in_data),
    .car_in_valid   (car_in_valid),
    .car_in_ready   (),
    .reg_wr         (reg_wr),
    .reg_rd         (reg_rd),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .ctx_push       (ctx_push),
    .ctx_push_seq   (ctx_push_seq),
    .ctx_q          (slots),
    .ctx_valid      (ctx_valid),
    .inc_hdr_err    (inc_hdr_err),
    .eq_seq         (eq_seq),
    .eq_pos         (eq_pos),
    .a_valid        (),
    .a_ready        (a_ready),
    .a_data         (),
    .a_pos          (),
    .a_seq          (),
    .t_valid        (),
    .t_ready        (t_ready),
    .t_word         (),
    .t_last         (),
    .rd_push        (rd_push),
    .rd_push_tagged (rd_push_tagged),
    .rd_push_seq    (rd_push_seq),
    .rd_push_addr   (rd_push_addr),
    .rd_push_data   (rd_push_data)
  );

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  // Only its valid flags are used. ORDERED = 0 replaces them with free ones.
  logic [NUM_SLOTS-1:0] map_valid;
  logic                 ctx_release;
  logic [SEQ_W-1:0]     ctx_release_seq;
  logic                 inc_read_drop;

  cfg_regs #(
    .NUM_MACS (NUM_MACS),
    .PASS_MAX (PASS_MAX)
  ) u_cfg (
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
    .ctx_q           (),
    .ctx_valid       (map_valid),
    .mode_link_en    (),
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
    .en_solver       (),
    .en_eq           (),
    .en_window_a     (),
    .en_window_b     (),
    .en_tracker_a    (),
    .en_tracker_b    (),
    .en_tx           (),
    .en_rx           ()
  );

  assign ctx_valid = ORDERED ? map_valid : any_valid;

  // --------------------------------------------------------------------------
  // Both copies
  // --------------------------------------------------------------------------
  // The register map follows the RTL copy's releases, which
  // reply_pick_check.sv holds equal to the mutant's.
  logic              release_mutant;
  logic [SEQ_W-1:0]  release_seq_mutant;
  logic              read_drop_mutant;
  logic [1:0]        c_ready;
  logic [1:0]        st_ready;
  logic [31:0]       out_data  [2];
  logic [7:0]        out_rel   [2];
  logic [1:0]        out_hdr;
  logic [1:0]        out_valid;

  out_port u_rtl (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctx_q            (slots),
    .ctx_valid        (ctx_valid),
    .ctx_release      (ctx_release),
    .ctx_release_seq  (ctx_release_seq),
    .c_valid          (c_valid),
    .c_ready          (c_ready[0]),
    .c_data           (c_data),
    .c_rel            (c_rel),
    .st_valid         (st_valid),
    .st_ready         (st_ready[0]),
    .st_seq           (st_seq),
    .st_remote_used   (st_remote_used),
    .st_remote_late   (st_remote_late),
    .st_remote_crc_ok (st_remote_crc_ok),
    .st_win_a         (st_win_a),
    .st_win_b         (st_win_b),
    .rd_push          (rd_push),
    .rd_push_tagged   (rd_push_tagged),
    .rd_push_seq      (rd_push_seq),
    .rd_push_addr     (rd_push_addr),
    .rd_push_data     (rd_push_data),
    .inc_read_drop    (inc_read_drop),
    .car_out_data     (out_data[0]),
    .car_out_rel      (out_rel[0]),
    .car_out_hdr      (out_hdr[0]),
    .car_out_valid    (out_valid[0]),
    .car_out_ready    (car_out_ready)
  );

  out_port_mutant u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctx_q            (slots),
    .ctx_valid        (ctx_valid),
    .ctx_release      (release_mutant),
    .ctx_release_seq  (release_seq_mutant),
    .c_valid          (c_valid),
    .c_ready          (c_ready[1]),
    .c_data           (c_data),
    .c_rel            (c_rel),
    .st_valid         (st_valid),
    .st_ready         (st_ready[1]),
    .st_seq           (st_seq),
    .st_remote_used   (st_remote_used),
    .st_remote_late   (st_remote_late),
    .st_remote_crc_ok (st_remote_crc_ok),
    .st_win_a         (st_win_a),
    .st_win_b         (st_win_b),
    .rd_push          (rd_push),
    .rd_push_tagged   (rd_push_tagged),
    .rd_push_seq      (rd_push_seq),
    .rd_push_addr     (rd_push_addr),
    .rd_push_data     (rd_push_data),
    .inc_read_drop    (read_drop_mutant),
    .car_out_data     (out_data[1]),
    .car_out_rel      (out_rel[1]),
    .car_out_hdr      (out_hdr[1]),
    .car_out_valid    (out_valid[1]),
    .car_out_ready    (car_out_ready)
  );

  // --------------------------------------------------------------------------
  // Outputs compared
  // --------------------------------------------------------------------------
  always_comb begin
    same[0] = ctx_release == release_mutant && ctx_release_seq == release_seq_mutant;
    same[1] = inc_read_drop == read_drop_mutant;
    same[2] = c_ready[0] == c_ready[1] && st_ready[0] == st_ready[1];
    same[3] = out_valid[0] == out_valid[1];
    same[4] = out_data[0] == out_data[1] && out_rel[0] == out_rel[1] && out_hdr[0] == out_hdr[1];
  end

  // --------------------------------------------------------------------------
  // Queue invariant
  // --------------------------------------------------------------------------
  // Invariants, proved with the outputs, that make the proof inductive.
  // Every entry has a rank from its tag and wait flag, counted from the
  // slot before the one the port serves: 0 for a free reply of that slot,
  // 1 for a waiting reply of the served slot, 2 for a free reply of the
  // served slot, 3 and 5 for waiting replies of the next two. The queue is
  // sorted by rank, so the oldest entry is always the one that may leave.
  localparam logic [1:0] S_IDLE    = 2'd0;
  localparam logic [1:0] S_REPLIES = 2'd3;

  logic [SEQ_W-1:0]      served;
  logic [SEQ_W-1:0]      newest;
  logic [SEQ_W-1:0]      held;
  logic [1:0]            state;
  logic [2:0]            rank [READ_QUEUE];
  logic [4:0]            waiting [NUM_SLOTS];

  assign served = u_rtl.seq;
  assign newest = u_ingest.cur_seq;
  assign held   = newest - served + SEQ_W'(1);
  assign state  = u_rtl.state;

  always_comb begin
    for (int i = 0; i < READ_QUEUE; i++)
      rank[i] = u_rtl.q_wait[i] ? {u_rtl.q_seq[i] - served, 1'b1}
                                : {u_rtl.q_seq[i] - served + SEQ_W'(1), 1'b0};
    for (int t = 0; t < NUM_SLOTS; t++) begin
      waiting[t] = '0;
      for (int i = 0; i < READ_QUEUE; i++)
        waiting[t] += 5'(u_rtl.q_valid[i] && u_rtl.q_wait[i] && u_rtl.q_seq[i] == SEQ_W'(t));
    end
  end

  always_comb begin
    // copies alike
    kept[0] = u_mutant.state == u_rtl.state && u_mutant.seq == u_rtl.seq
           && u_mutant.count == u_rtl.count && u_mutant.q_count == u_rtl.q_count
           && u_mutant.q_valid == u_rtl.q_valid && u_mutant.q_wait == u_rtl.q_wait
           && u_mutant.skid_valid == u_rtl.skid_valid && u_mutant.skid_data == u_rtl.skid_data
           && u_mutant.skid_rel == u_rtl.skid_rel && u_mutant.skid_hdr == u_rtl.skid_hdr
           && u_mutant.car_out_valid == u_rtl.car_out_valid && u_mutant.car_out_data == u_rtl.car_out_data
           && u_mutant.car_out_rel == u_rtl.car_out_rel && u_mutant.car_out_hdr == u_rtl.car_out_hdr;
    for (int i = 0; i < READ_QUEUE; i++)
      kept[0] &= u_mutant.q_seq[i] == u_rtl.q_seq[i] && u_mutant.q_addr[i] == u_rtl.q_addr[i]
              && u_mutant.q_data[i] == u_rtl.q_data[i];
    for (int t = 0; t < NUM_SLOTS; t++)
      kept[0] &= u_mutant.wait_count[t] == u_rtl.wait_count[t] && u_mutant.drops[t] == u_rtl.drops[t];

    // reads tagged with the parser's newest slot
    kept[1] = !rd_push || (rd_push_tagged == u_ingest.tagged_q && rd_push_seq == newest);

    // nothing held before the first symbol
    kept[2] = u_ingest.tagged_q || (newest == SEQ_W'(NUM_SLOTS - 1) && served == '0 && state == S_IDLE);

    // valid slots run from the served one to the newest
    kept[3] = 1'b1;
    for (int t = 0; t < NUM_SLOTS; t++)
      kept[3] &= ctx_valid[t] == ((SEQ_W'(t) - served) < held);

    // the port works only on a valid slot
    kept[4] = state == S_IDLE || ctx_valid[served];

    // entries packed from index 0
    kept[5] = u_rtl.q_count <= 5'(READ_QUEUE);
    for (int i = 0; i < READ_QUEUE; i++)
      kept[5] &= u_rtl.q_valid[i] == (5'(i) < u_rtl.q_count);

    // waiting entries belong to valid slots, free ones to the slot before
    // the served one or, after its trailer, to the served one
    kept[6] = 1'b1;
    kept[7] = 1'b1;
    for (int i = 0; i < READ_QUEUE; i++) begin
      if (u_rtl.q_valid[i] && u_rtl.q_wait[i])
        kept[6] &= ctx_valid[u_rtl.q_seq[i]];
      if (u_rtl.q_valid[i] && !u_rtl.q_wait[i])
        kept[7] &= (state == S_IDLE && u_rtl.q_seq[i] == served - SEQ_W'(1))
                || (state == S_REPLIES && u_rtl.q_seq[i] == served);
    end

    // sorted by rank
    kept[8] = 1'b1;
    for (int i = 0; i < READ_QUEUE - 1; i++)
      if (u_rtl.q_valid[i + 1])
        kept[8] &= rank[i] <= rank[i + 1];

    // wait counts match the entries and stay within a symbol's reads
    kept[9] = 1'b1;
    for (int t = 0; t < NUM_SLOTS; t++)
      kept[9] &= 5'(u_rtl.wait_count[t]) == waiting[t] && waiting[t] <= 5'(READS_PER_SYM);
  end

endmodule
