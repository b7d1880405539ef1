// ============================================================================
// window_ready_miter.sv
// Window B against its ready mutant
// ============================================================================

module window_ready_miter
  import icic_pkg::*;
#(
  parameter bit PACED = 1,
  parameter bit COVER = 0
) (
  input  logic                 clk,
  input  logic                 s_valid,
  input  carrier_t             s_data,
  input  logic [SEQ_W-1:0]     start_seq,
  input  ctx_t [0:NUM_SLOTS-1] ctx_q,
  input  logic [1:0]           hist_in,
  input  logic                 test_mode,
  input  logic [191:0]         gs_dout,
  input  logic                 gs_rd_req,
  input  logic [1:0]           gs_rd_bank,
  input  logic [9:0]           gs_rd_addr,
  input  logic [127:0]         sym_dout,
  input  logic                 sym_rd_req,
  input  logic [10:0]          sym_rd_word
);

  // --------------------------------------------------------------------------
  // Reset and stream
  // --------------------------------------------------------------------------
  // Every unit is reset in the first cycle and clocked in every cycle after.
  logic rst_n = 1'b0;

  always_ff @(posedge clk)
    rst_n <= 1'b1;

  // Whole symbols, each on any slot, as the receiver sends them. The
  // carrier count is that of the symbol's context, which stays put while
  // the symbol streams.
  logic [POS_W-1:0] next_pos = '0;
  logic [SEQ_W-1:0] open_seq = '0;
  logic             open     = 1'b0;
  logic [11:0]      open_ncar = '0;
  logic [SEQ_W-1:0] s_seq;
  logic [POS_W-1:0] s_pos;
  logic [11:0]      ncar;
  logic             take;
  logic [1:0]       taken_before = '0;
  logic [1:0]       zero_before  = '0;
  logic             zero_now;

  assign s_seq = open ? open_seq : start_seq;
  assign s_pos = next_pos;
  assign ncar  = ctx_q[s_seq].ncar;
  assign take  = rst_n & s_valid;

  always_ff @(posedge clk)
    if (take) begin
      open_seq  <= s_seq;
      open_ncar <= ncar;
      if (s_pos == POS_W'(ncar - 12'd1)) begin
        next_pos <= '0;
        open     <= 1'b0;
      end else begin
        next_pos <= s_pos + POS_W'(1);
        open     <= 1'b1;
      end
    end

  always_comb begin
    m_no_reset_take: assume (rst_n || !s_valid);
    m_ncar_range:    assume (ncar >= 12'd8 && ncar <= 12'd2809);
    if (open)
      m_ncar_kept: assume (ncar == open_ncar);
  end

  // Receiver pace
  // The receiver gives at most two carriers in a row from its FIFO, and
  // only its zero fill runs longer, so of three transfers in a row all are
  // zero. PACED = 0 drops the rule.
  assign zero_now = (s_data == '0);

  always_ff @(posedge clk) begin
    taken_before <= {taken_before[0], take};
    zero_before  <= {zero_before[0], zero_now};
  end

  always_comb
    if (PACED && take && taken_before == 2'b11)
      m_receiver_pace: assume (zero_now && zero_before == 2'b11);

  // --------------------------------------------------------------------------
  // Tracker and both windows
  // --------------------------------------------------------------------------
  // The units were elaborated beforehand, so their array ports are flat
  // with element 0 at the top. Each window also shows the line and
  // buffer state that the invariants below need, which the script exposes.
  logic [7:0]       win_sel;
  logic [SEQ_W-1:0] trk_seq;
  logic [12:0]      trk_pos;

  tracker u_tracker (
    .clk       (clk),
    .clk_en    (1'b1),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ctx_q     (ctx_q),
    .s_valid   (take),
    .s_ready   (),
    .s_data    (s_data),
    .s_pos     (s_pos),
    .s_seq     (s_seq),
    .hist_in   (hist_in),
    .hist_out  (),
    .win_sel   (win_sel),
    .mem_men   (),
    .mem_wen   (),
    .mem_ren   (),
    .mem_addr  (),
    .mem_din   (),
    .mem_dout  (gs_dout),
    .rd_req    (gs_rd_req),
    .rd_bank   (gs_rd_bank),
    .rd_addr   (gs_rd_addr),
    .rd_ack    (),
    .rd_valid  (),
    .rd_data   (),
    .prog_seq  (trk_seq),
    .prog_pos  (trk_pos),
    .prog_gen  (),
    .wake      ()
  );

  logic                  s_ready    [2];
  logic [0:1]            mem_men    [2];
  logic [0:1]            mem_wen    [2];
  logic [0:1]            mem_ren    [2];
  logic [0:1][9:0]       mem_addr   [2];
  logic [0:1][63:0]      mem_din    [2];
  logic                  rd_ack     [2];
  logic                  rd_valid   [2];
  logic [63:0]           rd_data    [2];
  logic [SEQ_W-1:0]      prog_seq   [2];
  logic [12:0]           prog_pos   [2];
  logic                  wake       [2];
  logic                  calc_valid [2];
  logic [4:1]            line_first [2];
  logic [4:3]            line_valid [2];
  logic [2:4][SEQ_W-1:0] line_seq   [2];
  logic [2:0]            fifo_count [2];
  logic [1:0]            fifo_wr    [2];
  logic [1:0]            fifo_rd    [2];

  window u_rtl (
    .clk        (clk),
    .clk_en     (1'b1),
    .rst_n      (rst_n),
    .ctx_q      (ctx_q),
    .s_valid    (take),
    .s_ready    (s_ready[0]),
    .s_data     (s_data),
    .s_pos      (s_pos),
    .s_seq      (s_seq),
    .win_sel    (win_sel),
    .trk_seq    (trk_seq),
    .trk_pos    (trk_pos),
    .mem_men    (mem_men[0]),
    .mem_wen    (mem_wen[0]),
    .mem_ren    (mem_ren[0]),
    .mem_addr   (mem_addr[0]),
    .mem_din    (mem_din[0]),
    .mem_dout   (sym_dout),
    .rd_req     (sym_rd_req),
    .rd_word    (sym_rd_word),
    .rd_ack     (rd_ack[0]),
    .rd_valid   (rd_valid[0]),
    .rd_data    (rd_data[0]),
    .prog_seq   (prog_seq[0]),
    .prog_pos   (prog_pos[0]),
    .wake       (wake[0]),
    .calc_valid (calc_valid[0]),
    .line_first (line_first[0]),
    .line_valid (line_valid[0]),
    .line_seq   (line_seq[0]),
    .fifo_count (fifo_count[0]),
    .fifo_wr    (fifo_wr[0]),
    .fifo_rd    (fifo_rd[0])
  );

  window_mutant u_mutant (
    .clk        (clk),
    .clk_en     (1'b1),
    .rst_n      (rst_n),
    .ctx_q      (ctx_q),
    .s_valid    (take),
    .s_ready    (s_ready[1]),
    .s_data     (s_data),
    .s_pos      (s_pos),
    .s_seq      (s_seq),
    .win_sel    (win_sel),
    .trk_seq    (trk_seq),
    .trk_pos    (trk_pos),
    .mem_men    (mem_men[1]),
    .mem_wen    (mem_wen[1]),
    .mem_ren    (mem_ren[1]),
    .mem_addr   (mem_addr[1]),
    .mem_din    (mem_din[1]),
    .mem_dout   (sym_dout),
    .rd_req     (sym_rd_req),
    .rd_word    (sym_rd_word),
    .rd_ack     (rd_ack[1]),
    .rd_valid   (rd_valid[1]),
    .rd_data    (rd_data[1]),
    .prog_seq   (prog_seq[1]),
    .prog_pos   (prog_pos[1]),
    .wake       (wake[1]),
    .calc_valid (calc_valid[1]),
    .line_first (line_first[1]),
    .line_valid (line_valid[1]),
    .line_seq   (line_seq[1]),
    .fifo_count (fifo_count[1]),
    .fifo_wr    (fifo_wr[1]),
    .fifo_rd    (fifo_rd[1])
  );

  // --------------------------------------------------------------------------
  // Tracker progress
  // --------------------------------------------------------------------------
  // The tracker reports a carrier five cycles after taking it, so its
  // progress is the stream's own four cycles late. A finished symbol
  // leaves the next slot with position 0.
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic [12:0]      pos;
  } report_t;

  logic [SEQ_W-1:0] after_seq = '0;
  report_t          stream_report;
  report_t          stream_late [4];

  assign stream_report.seq = open ? open_seq : after_seq;
  assign stream_report.pos = open ? {1'b0, next_pos} : 13'd0;

  always_ff @(posedge clk) begin
    if (take && s_pos == POS_W'(ncar - 12'd1))
      after_seq <= s_seq + SEQ_W'(1);
    stream_late[0] <= stream_report;
    for (int i = 1; i < 4; i++)
      stream_late[i] <= stream_late[i-1];
  end

  always_comb
    if (rst_n) begin
      a_tracker_late: assert (trk_seq == stream_late[3].seq && trk_pos == stream_late[3].pos);
      a_stream_open:  assert (open == (next_pos != '0));
      if (open)
        a_stream_pos: assert (12'(next_pos) < open_ncar && open_ncar >= 12'd8 && open_ncar <= 12'd2809);
    end

  // --------------------------------------------------------------------------
  // Window choice at the first carrier
  // --------------------------------------------------------------------------
  // The filter takes win_sel[s] in the cycle after the first carrier of s
  // leaves slot 3, with calc_valid and line_first[2] set. The tracker
  // writes that entry at the edge at which it first reports (s, 1), so the
  // report must be out by then. Position 1 is reported only for a first
  // carrier, so an older symbol on the same slot cannot stand in for it.
  // Another symbol starts only after eight carriers, long after its
  // predecessor's first has left the line.
  logic [SEQ_W-1:0] first_seq  = '0;
  logic             made_past  = 1'b0;
  logic [1:0]       head_count = '0;
  logic             head_zero  = 1'b0;
  logic [2:0]       since_first = '0;
  logic             made;

  assign made = made_past | ((trk_seq == first_seq) & (trk_pos == 13'd1));

  always_ff @(posedge clk)
    if (take && s_pos == '0) begin
      first_seq   <= s_seq;
      made_past   <= 1'b0;
      since_first <= 3'd1;
      head_count  <= 2'd1;
      head_zero   <= zero_now;
    end else begin
      made_past <= made;
      if (since_first != 3'd0 && since_first != 3'd5)
        since_first <= since_first + 3'd1;
      if (take && head_count != 2'd3) begin
        head_count <= head_count + 2'd1;
        head_zero  <= head_zero & zero_now;
      end
    end

  // Where the first carrier waits
  // A window holds the first carrier of the newest symbol from its take
  // until the filter takes it. While it waits in slot 3, slot 4 or the
  // buffer, every later carrier of its symbol waits behind it.
  logic waiting [2] = '{default: 1'b0};

  for (genvar copy = 0; copy < 2; copy++) begin : g_waiting
    logic first_3;
    logic first_4;
    logic [12:0] behind;

    assign first_3 = line_valid[copy][3] & line_first[copy][3];
    assign first_4 = line_valid[copy][4] & line_first[copy][4];
    assign behind  = 13'(fifo_count[copy]) + 13'(line_valid[copy][4]);

    always_ff @(posedge clk)
      if (take && s_pos == '0)
        waiting[copy] <= 1'b1;
      else if (calc_valid[copy] && line_first[copy][2])
        waiting[copy] <= 1'b0;

    always_comb
      if (rst_n) begin
        a_buffer: assert (fifo_count[copy] <= 3'd4 && fifo_wr[copy] == fifo_rd[copy] + fifo_count[copy][1:0]);
        if (calc_valid[copy] && line_first[copy][2])
          a_sample_waiting: assert (waiting[copy]);
        if (first_3 && trk_seq == line_seq[copy][3])
          a_no_position_16: assert (trk_pos != 13'd16);
        if (first_3)
          a_first_3: assert (waiting[copy] && open && line_seq[copy][3] == first_seq
                             && 13'(next_pos) == behind + 13'd1);
        if (first_4)
          a_first_4: assert (waiting[copy] && open && line_seq[copy][4] == first_seq
                             && 13'(next_pos) == 13'(fifo_count[copy]) + 13'd1);
        if (waiting[copy] && !first_3 && !first_4 && !(calc_valid[copy] && line_first[copy][2]))
          a_first_buffered: assert (open && 13'(next_pos) <= 13'(fifo_count[copy]));
      end
  end

  // The report of the first carrier comes five cycles after its take
  always_comb
    if (rst_n) begin
      a_made: assert (made == (since_first == 3'd5) && since_first <= 3'd5);
      if (open)
        a_first_seq: assert (first_seq == open_seq && since_first != 3'd0);
    end

  // Y[0] reads X[0] to X[2] alone, so an early choice is harmless where
  // all three are zero.
  always_comb
    if (rst_n) begin
      if (calc_valid[0] && line_first[0][2])
        a_choice_rtl: assert (made);
      if (calc_valid[1] && line_first[1][2])
        a_choice_mutant: assert (made || (head_zero && head_count == 2'd3));
    end

  // The mutant must be seen taking a first carrier ahead of the RTL, and
  // before the report behind a zero head
  always_comb
    if (COVER && rst_n) begin
      c_mutant_ahead: cover (calc_valid[1] && line_first[1][2] && waiting[0] && !head_zero);
      c_zero_head:    cover (calc_valid[1] && line_first[1][2] && !made);
    end

endmodule
