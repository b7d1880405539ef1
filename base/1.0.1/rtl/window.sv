// ============================================================================
// window.sv
// Branch window and symbol store writer
// ============================================================================

module window
  import icic_pkg::*;
(
  input  logic             clk,
  input  logic             clk_en,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the carrier count of a context is used here.
  input  ctx_t             ctx_q [NUM_SLOTS],
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             s_valid,
  output logic             s_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // The pilot flags belong to the tracker.
  input  carrier_t         s_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [POS_W-1:0] s_pos,
  input  logic [SEQ_W-1:0] s_seq,

  input  logic [1:0]       win_sel [NUM_SLOTS],
  input  logic [SEQ_W-1:0] trk_seq,
  input  logic [12:0]      trk_pos,

  output logic             mem_men  [2],
  output logic             mem_wen  [2],
  output logic             mem_ren  [2],
  output logic [9:0]       mem_addr [2],
  output logic [63:0]      mem_din  [2],
  input  logic [63:0]      mem_dout [2],

  input  logic             rd_req,
  input  logic [10:0]      rd_word,
  output logic             rd_ack,
  output logic             rd_valid,
  output logic [63:0]      rd_data,

  output logic [SEQ_W-1:0] prog_seq,
  output logic [12:0]      prog_pos,
  output logic             wake
);

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [13:0]      re;
    logic [13:0]      im;
    logic             first;
    logic             last;
    logic [SEQ_W-1:0] seq;
  } entry_t;

  entry_t      fifo_mem [4];
  logic [1:0]  fifo_wr;
  logic [1:0]  fifo_rd;
  logic [2:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_filled;
  entry_t      fifo_in;
  entry_t      head;
  logic [11:0] ncar_in;

  assign ncar_in       = ctx_q[s_seq].ncar;
  assign fifo_in.re    = s_data.re;
  assign fifo_in.im    = s_data.im;
  assign fifo_in.first = (s_pos == '0);
  assign fifo_in.last  = (s_pos == ncar_in - 12'd1);
  assign fifo_in.seq   = s_seq;

  // The tracker takes the same carriers and sees only its own ready, so
  // this one never holds a carrier back. The buffer covers the wait for a
  // new symbol's window, which the tracker reports five cycles after the
  // symbol's first carrier. A burst fills it with three carriers at most.
  assign s_ready     = clk_en;
  assign fifo_push   = s_valid & s_ready;
  assign fifo_filled = (fifo_count != 3'd0);
  assign head        = fifo_mem[fifo_rd];

  always_ff @(posedge clk)
    if (fifo_push)
      fifo_mem[fifo_wr] <= fifo_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push)
        fifo_wr <= fifo_wr + 2'd1;
      if (fifo_pop)
        fifo_rd <= fifo_rd + 2'd1;
      if (fifo_push & ~fifo_pop)
        fifo_count <= fifo_count + 3'd1;
      else if (fifo_pop & ~fifo_push)
        fifo_count <= fifo_count - 3'd1;
    end

  // --------------------------------------------------------------------------
  // Carrier line
  // --------------------------------------------------------------------------
  // Slot 0 holds X[k-2] and slot 4 X[k+2]. After the last carrier of a
  // symbol the line takes two more steps. The next symbol's carriers make
  // them when two wait in the buffer, else empty slots do, so that a symbol
  // never enters with a gap inside it.
  logic signed [13:0] line_re [5];
  logic signed [13:0] line_im [5];
  logic [4:3]         line_valid;
  logic [4:1]         line_first;
  logic [4:2]         line_last;
  logic [SEQ_W-1:0]   line_seq [2:4];
  logic [1:0]         flush_count;
  logic               tracker_ready;
  logic               hold;
  logic               pop_ok;
  logic               advance;

  // The window of a symbol is known once its tracker reports a position.
  assign tracker_ready = (trk_seq == line_seq[3]) & (trk_pos != '0);
  assign hold          = line_valid[3] & line_first[3] & ~tracker_ready;
  assign pop_ok        = fifo_filled & ((flush_count != 2'd2) | (fifo_count > 3'd1));
  assign advance       = ~hold & (pop_ok | (flush_count != 2'd0));
  assign fifo_pop      = advance & pop_ok;

  always_ff @(posedge clk)
    if (advance) begin
      for (int i = 0; i < 4; i++) begin
        line_re[i] <= line_re[i+1];
        line_im[i] <= line_im[i+1];
      end
      line_re[4] <= head.re;
      line_im[4] <= head.im;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      line_valid  <= '0;
      line_first  <= '0;
      line_last   <= '0;
      line_seq    <= '{default: '0};
      flush_count <= '0;
    end else if (advance) begin
      line_valid  <= {fifo_pop, line_valid[4]};
      line_first  <= {fifo_pop & head.first, line_first[4:2]};
      line_last   <= {fifo_pop & head.last, line_last[4:3]};
      line_seq[4] <= head.seq;
      line_seq[3] <= line_seq[4];
      line_seq[2] <= line_seq[3];
      if (fifo_pop & head.last)
        flush_count <= 2'd2;
      else if (flush_count != 2'd0)
        flush_count <= flush_count - 2'd1;
    end

  // --------------------------------------------------------------------------
  // Neighbour masks and filter
  // --------------------------------------------------------------------------
  // Neighbours across a symbol boundary read as zero.
  logic               take_lo;
  logic               take_far_lo;
  logic               take_hi;
  logic               take_far_hi;
  logic               calc_valid;
  logic [1:0]         calc_sel;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  assign take_lo     = ~line_first[2];
  assign take_far_lo = ~line_first[2] & ~line_first[1];
  assign take_hi     = ~line_last[2];
  assign take_far_hi = ~line_last[2] & ~line_last[3];
  assign calc_sel    = win_sel[line_seq[2]];

  window_filter u_filter_re (
    .clk     (clk),
    .sel     (calc_sel),
    .center  (line_re[2]),
    .near_lo (take_lo ? line_re[1] : 14'sd0),
    .near_hi (take_hi ? line_re[3] : 14'sd0),
    .far_lo  (take_far_lo ? line_re[0] : 14'sd0),
    .far_hi  (take_far_hi ? line_re[4] : 14'sd0),
    .y       (y_re)
  );

  window_filter u_filter_im (
    .clk     (clk),
    .sel     (calc_sel),
    .center  (line_im[2]),
    .near_lo (take_lo ? line_im[1] : 14'sd0),
    .near_hi (take_hi ? line_im[3] : 14'sd0),
    .far_lo  (take_far_lo ? line_im[0] : 14'sd0),
    .far_hi  (take_far_hi ? line_im[4] : 14'sd0),
    .y       (y_im)
  );

  // --------------------------------------------------------------------------
  // Filter pipeline control
  // --------------------------------------------------------------------------
  logic [2:0]       pipe_valid;
  logic [2:0]       pipe_last;
  logic [SEQ_W-1:0] pipe_seq [3];
  logic             y_valid;
  logic             y_last;
  logic [SEQ_W-1:0] y_seq;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      calc_valid <= 1'b0;
      pipe_valid <= '0;
      pipe_last  <= '0;
      pipe_seq   <= '{default: '0};
    end else begin
      calc_valid  <= advance & line_valid[3];
      pipe_valid  <= {pipe_valid[1:0], calc_valid};
      pipe_last   <= {pipe_last[1:0], line_last[2]};
      pipe_seq[0] <= line_seq[2];
      pipe_seq[1] <= pipe_seq[0];
      pipe_seq[2] <= pipe_seq[1];
    end

  assign y_valid = pipe_valid[2];
  assign y_last  = pipe_last[2];
  assign y_seq   = pipe_seq[2];

  // --------------------------------------------------------------------------
  // Store writes and progress
  // --------------------------------------------------------------------------
  // Word w holds Y[2w] and Y[2w+1], in macro w mod 2 at address w div 2.
  logic [11:0]      y_pos;
  logic [31:0]      y_even;
  logic             write_now;
  logic             write_bank;
  logic [9:0]       write_addr;
  logic [63:0]      write_data;

  assign write_now  = y_valid & (y_pos[0] | y_last);
  assign write_bank = y_pos[1];
  assign write_addr = y_pos[11:2];
  assign write_data = y_pos[0] ? {y_even, y_re, y_im} : {y_re, y_im, 32'h0};

  always_ff @(posedge clk)
    if (y_valid & ~y_pos[0])
      y_even <= {y_re, y_im};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      y_pos    <= '0;
      prog_seq <= '0;
      prog_pos <= '0;
    end else begin
      if (y_valid)
        y_pos <= y_last ? 12'd0 : y_pos + 12'd1;
      if (write_now & y_last) begin
        prog_seq <= y_seq + 2'd1;
        prog_pos <= '0;
      end else if (write_now) begin
        prog_seq <= y_seq;
        prog_pos <= {1'b0, y_pos} + 13'd1;
      end
    end

  // --------------------------------------------------------------------------
  // Read service
  // --------------------------------------------------------------------------
  logic        read_bank;
  logic [1:0]  read_valid;
  logic [1:0]  read_pipe_bank;
  logic [63:0] capture [2];

  assign read_bank = rd_word[0];
  assign rd_ack    = rd_req & clk_en & ~(write_now & (write_bank == read_bank));

  always_comb
    for (int m = 0; m < 2; m++) begin
      mem_wen[m]  = write_now & (write_bank == m[0]);
      mem_ren[m]  = rd_ack & (read_bank == m[0]);
      mem_men[m]  = mem_wen[m] | mem_ren[m];
      mem_addr[m] = mem_wen[m] ? write_addr : rd_word[10:1];
      mem_din[m]  = write_data;
    end

  // Macro outputs arrive late in the cycle, so they go straight into flops.
  always_ff @(posedge clk) begin
    capture[0] <= mem_dout[0];
    capture[1] <= mem_dout[1];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid     <= '0;
      read_pipe_bank <= '0;
    end else begin
      read_valid     <= {read_valid[0], rd_ack};
      read_pipe_bank <= {read_pipe_bank[0], read_bank};
    end

  assign rd_valid = read_valid[1];
  assign rd_data  = read_pipe_bank[1] ? capture[1] : capture[0];

  // --------------------------------------------------------------------------
  // Wake
  // --------------------------------------------------------------------------
  assign wake = fifo_filled | (flush_count != 2'd0) | line_valid[3] | line_valid[4]
              | calc_valid | (|pipe_valid) | (|read_valid);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  /* verilator lint_off SYNCASYNCNET */
  // The reset only switches the check off.
  property buffer_never_overflows;
    @(posedge clk) disable iff (!rst_n)
      fifo_push |-> (fifo_count != 3'd4) || fifo_pop;
  endproperty
  /* verilator lint_on SYNCASYNCNET */

  assert property (buffer_never_overflows);

endmodule
