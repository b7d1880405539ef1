// ============================================================================
// eq_feed.sv
// Sliding window of windowed samples for one branch
// ============================================================================

module eq_feed
  import icic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             enable,
  input  logic [SEQ_W-1:0] seq,
  input  logic [SEQ_W-1:0] sent_seq,
  input  logic             sent_step,
  input  logic [11:0]      ncar,
  input  logic [12:0]      target,

  input  logic [SEQ_W-1:0] win_seq,
  input  logic [12:0]      win_pos,

  output logic             rd_req,
  output logic [10:0]      rd_word,
  input  logic             rd_ack,
  input  logic             rd_valid,
  input  logic [63:0]      rd_data,

  output logic [31:0]      sample [5],
  output logic             aligned,
  output logic             idle
);

  // --------------------------------------------------------------------------
  // Store progress
  // --------------------------------------------------------------------------
  // Sequence numbers wrap after four symbols, and a window that idles over
  // symbols it has no carriers of shows an old number, so a number ahead
  // does not tell a finished symbol. A window only writes the symbol being
  // sent or the one after, so each time it leaves a symbol that it was
  // writing, the finish is kept as a flag against one of those two.
  logic [SEQ_W-1:0] last_seq;
  logic             last_busy;
  logic             finish;
  logic             finish_now;
  logic             finish_next;
  logic             done_now;
  logic             done_next;
  logic             written;

  assign finish      = (win_seq != last_seq) & last_busy;
  assign finish_now  = finish & (last_seq == sent_seq);
  assign finish_next = finish & (last_seq == sent_seq + 2'd1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_seq  <= '0;
      last_busy <= 1'b0;
      done_now  <= 1'b0;
      done_next <= 1'b0;
    end else begin
      last_seq  <= win_seq;
      last_busy <= (win_pos != 13'd0);
      if (sent_step) begin
        done_now  <= done_next | finish_next;
        done_next <= 1'b0;
      end else begin
        done_now  <= done_now | finish_now;
        done_next <= done_next | finish_next;
      end
    end

  // --------------------------------------------------------------------------
  // Word reads
  // --------------------------------------------------------------------------
  logic [10:0] next_word;
  logic [1:0]  in_flight;
  logic [1:0]  fifo_count;
  logic        words_left;
  logic        room;
  logic        want;

  assign words_left = ({1'b0, next_word, 1'b0} < {1'b0, ncar});
  assign written    = ((win_seq == seq) & (win_pos > {1'b0, next_word, 1'b0}))
                    | ((seq == sent_seq) ? done_now : done_next);
  assign room       = ({1'b0, fifo_count} + {1'b0, in_flight}) < 3'd2;
  assign want       = enable & words_left & written & room & ~rd_req;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_req    <= 1'b0;
      rd_word   <= '0;
      next_word <= '0;
      in_flight <= '0;
    end else begin
      if (restart)
        next_word <= '0;
      else if (rd_req & rd_ack)
        next_word <= next_word + 11'd1;
      if (rd_req & rd_ack)
        rd_req <= 1'b0;
      else if (want) begin
        rd_req  <= 1'b1;
        rd_word <= next_word;
      end
      if ((rd_req & rd_ack) & ~rd_valid)
        in_flight <= in_flight + 2'd1;
      else if (rd_valid & ~(rd_req & rd_ack))
        in_flight <= in_flight - 2'd1;
    end

  assign idle = ~rd_req & (in_flight == 2'd0);

  // --------------------------------------------------------------------------
  // Word buffer
  // --------------------------------------------------------------------------
  logic [63:0] fifo_mem [2];
  logic        fifo_wr;
  logic        fifo_rd;
  logic        pop;
  logic [63:0] head;

  assign head = fifo_mem[fifo_rd];

  always_ff @(posedge clk)
    if (rd_valid)
      fifo_mem[fifo_wr] <= rd_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_wr    <= 1'b0;
      fifo_rd    <= 1'b0;
      fifo_count <= '0;
    end else if (restart) begin
      fifo_wr    <= 1'b0;
      fifo_rd    <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (rd_valid)
        fifo_wr <= ~fifo_wr;
      if (pop)
        fifo_rd <= ~fifo_rd;
      if (rd_valid & ~pop)
        fifo_count <= fifo_count + 2'd1;
      else if (pop & ~rd_valid)
        fifo_count <= fifo_count - 2'd1;
    end

  // --------------------------------------------------------------------------
  // Sample shift register
  // --------------------------------------------------------------------------
  // Sample 0 holds Y[k-2] and sample 4 Y[k+2]. Two zero samples lead each
  // symbol and positions from ncar on read as zero, so the count of shifts
  // is the position plus two.
  logic [12:0] count;
  logic        outside;
  logic        avail;
  logic        shift;
  logic [31:0] incoming;

  assign outside  = (count < 13'd2) | (count >= {1'b0, ncar} + 13'd2);
  assign avail    = outside | (fifo_count != 2'd0);
  assign shift    = enable & (count != target) & avail;
  assign pop      = shift & ~outside & count[0];
  assign incoming = outside ? 32'h0 : (count[0] ? head[31:0] : head[63:32]);
  assign aligned  = (count == target);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      count <= '0;
    else if (restart)
      count <= '0;
    else if (shift)
      count <= count + 13'd1;

  always_ff @(posedge clk)
    if (shift) begin
      for (int i = 0; i < 4; i++)
        sample[i] <= sample[i+1];
      sample[4] <= incoming;
    end

endmodule
