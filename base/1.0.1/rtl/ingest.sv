// ============================================================================
// ingest.sv
// Input word parser, branch A and transmitter feed
// ============================================================================

module ingest
  import icic_pkg::*;
(
  input  logic                 clk,
  // rst_n also disables the checks at the end
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [31:0]          car_in_data,
  input  logic                 car_in_valid,
  output logic                 car_in_ready,

  output logic                 reg_wr,
  output logic                 reg_rd,
  output logic [7:0]           reg_addr,
  output logic [15:0]          reg_wdata,
  input  logic [15:0]          reg_rdata,

  output logic                 ctx_push,
  output logic [SEQ_W-1:0]     ctx_push_seq,
  input  ctx_t                 ctx_q [NUM_SLOTS],
  input  logic [NUM_SLOTS-1:0] ctx_valid,

  output logic                 inc_hdr_err,

  input  logic [SEQ_W-1:0]     eq_seq,
  input  logic [12:0]          eq_pos,

  output logic                 a_valid,
  input  logic                 a_ready,
  output carrier_t             a_data,
  output logic [POS_W-1:0]     a_pos,
  output logic [SEQ_W-1:0]     a_seq,

  output logic                 t_valid,
  input  logic                 t_ready,
  output logic [31:0]          t_word,
  output logic                 t_last,

  output logic                 rd_push,
  output logic                 rd_push_tagged,
  output logic [SEQ_W-1:0]     rd_push_seq,
  output logic [7:0]           rd_push_addr,
  output logic [15:0]          rd_push_data
);

  // --------------------------------------------------------------------------
  // Input buffer, two words deep
  // --------------------------------------------------------------------------
  // car_in_ready is a register, so a second entry keeps one word a cycle
  // flowing while the head waits on a decision of its own.
  logic        ready_q;
  logic        init_q;
  logic        head_valid;
  logic [31:0] head_word;
  logic        skid_valid;
  logic [31:0] skid_word;

  logic        accept;
  logic        consume;

  assign car_in_ready = ready_q;
  assign accept       = car_in_valid & ready_q;

  // --------------------------------------------------------------------------
  // Head decode
  // --------------------------------------------------------------------------
  logic [2:0] head_type;
  logic       is_carrier;
  logic       is_start;
  logic       is_write;
  logic       is_read;
  logic       is_unknown;

  assign head_type  = head_word[30:28];
  assign is_carrier = head_valid & ~head_word[31];
  assign is_start   = head_valid & head_word[31] & (head_type == HDR_SYMBOL);
  assign is_write   = head_valid & head_word[31] & (head_type == HDR_WRITE);
  assign is_read    = head_valid & head_word[31] & (head_type == HDR_READ);
  assign is_unknown = head_valid & head_word[31] & (head_type > HDR_READ);

  // --------------------------------------------------------------------------
  // Open symbol
  // --------------------------------------------------------------------------
  logic [SEQ_W-1:0] cur_seq;
  logic [SEQ_W-1:0] next_seq;
  logic             tagged_q;
  logic             announce_q;
  logic             open_q;
  logic [POS_W-1:0] pos_q;
  logic [11:0]      cur_ncar;
  logic             cur_master;
  logic             cur_link_en;
  logic             last;

  assign next_seq    = cur_seq + SEQ_W'(1);
  assign cur_ncar    = ctx_q[cur_seq].ncar;
  assign cur_master  = ctx_q[cur_seq].master;
  assign cur_link_en = ctx_q[cur_seq].link_en;
  assign last        = (pos_q == cur_ncar - 12'd1);

  // store reuse rule
  logic store_ok;

  assign store_ok = (cur_seq == eq_seq)
                  | ((cur_seq == eq_seq + SEQ_W'(1)) & (eq_pos >= {1'b0, pos_q} + 13'd4));

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------
  logic a_free;
  logic t_free;
  logic dest_ok;
  logic carrier_go;
  logic fill;
  logic announce_go;

  assign a_free  = ~a_valid | a_ready;
  assign t_free  = ~t_valid | t_ready;
  assign dest_ok = (~cur_master | (a_free & store_ok)) & (~cur_link_en | t_free);

  // A start that finds the symbol open completes it with zero carriers first.
  assign fill        = is_start & open_q;
  assign carrier_go  = open_q & (is_carrier | is_start) & dest_ok;

  // At most three symbols are held at once. With four, a unit that skips
  // slave symbols could report the progress number of the oldest symbol
  // still in the equalizer, and the two-bit numbers would alias.
  assign ctx_push    = is_start & ~open_q & ~announce_q
                     & ~ctx_valid[next_seq] & ~ctx_valid[next_seq + SEQ_W'(1)];

  // The start stays at the head for one more cycle, until its context can be
  // read, and is forwarded then.
  assign announce_go = is_start & announce_q & (~cur_link_en | t_free);

  assign consume = is_write
                 | is_read
                 | is_unknown
                 | (is_carrier & ~open_q)
                 | (is_carrier & carrier_go)
                 | announce_go;

  assign ctx_push_seq = next_seq;
  assign inc_hdr_err  = is_unknown
                      | (is_carrier & ~open_q)
                      | (fill & carrier_go & last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_seq    <= SEQ_W'(NUM_SLOTS - 1);
      tagged_q   <= 1'b0;
      announce_q <= 1'b0;
      open_q     <= 1'b0;
      pos_q      <= '0;
    end else begin
      if (ctx_push) begin
        cur_seq    <= next_seq;
        tagged_q   <= 1'b1;
        announce_q <= 1'b1;
      end
      if (announce_go) begin
        announce_q <= 1'b0;
        open_q     <= 1'b1;
        pos_q      <= '0;
      end
      if (carrier_go) begin
        pos_q <= pos_q + POS_W'(1);
        if (last) begin
          open_q <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input buffer update
  // --------------------------------------------------------------------------
  logic        head_load;
  logic        head_valid_next;
  logic [31:0] head_word_next;
  logic        skid_valid_next;
  logic        open_next;
  logic        head_start_next;

  assign head_load = consume | ~head_valid;

  always_comb begin
    head_valid_next = head_valid;
    head_word_next  = head_word;
    skid_valid_next = skid_valid;
    if (head_load) begin
      if (skid_valid) begin
        head_valid_next = 1'b1;
        head_word_next  = skid_word;
        skid_valid_next = accept;
      end else begin
        head_valid_next = accept;
        head_word_next  = car_in_data;
      end
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  assign open_next       = (open_q & ~(carrier_go & last)) | announce_go;
  assign head_start_next = head_valid_next & head_word_next[31] & (head_word_next[30:28] == HDR_SYMBOL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q     <= 1'b0;
      ready_q    <= 1'b0;
      head_valid <= 1'b0;
      head_word  <= '0;
      skid_valid <= 1'b0;
      skid_word  <= '0;
    end else begin
      init_q     <= 1'b1;
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      if (head_load) begin
        head_word <= head_word_next;
      end
      if (accept & (~head_load | skid_valid)) begin
        skid_word <= car_in_data;
      end
      // low during a zero fill and two cycles after reset
      ready_q <= init_q
               & ~skid_valid_next
               & ~(head_start_next & open_next);
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  // reg_wdata carries the symbol index while ctx_push is high.
  assign reg_wr    = is_write;
  assign reg_rd    = is_read;
  assign reg_addr  = head_word[27:20];
  assign reg_wdata = head_word[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_push        <= 1'b0;
      rd_push_tagged <= 1'b0;
      rd_push_seq    <= '0;
      rd_push_addr   <= '0;
      rd_push_data   <= '0;
    end else begin
      rd_push <= is_read;
      if (is_read) begin
        rd_push_tagged <= tagged_q;
        rd_push_seq    <= cur_seq;
        rd_push_addr   <= head_word[27:20];
        rd_push_data   <= reg_rdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Branch A stream
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_data  <= '0;
      a_pos   <= '0;
      a_seq   <= '0;
    end else begin
      if (carrier_go & cur_master) begin
        a_valid <= 1'b1;
        a_pos   <= pos_q;
        a_seq   <= cur_seq;
        if (fill) begin
          a_data <= '0;
        end else begin
          a_data.pilot    <= head_word[30];
          a_data.polarity <= head_word[29];
          a_data.re       <= head_word[27:14];
          a_data.im       <= head_word[13:0];
        end
      end else if (a_ready) begin
        a_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transmitter stream
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_word  <= '0;
      t_last  <= 1'b0;
    end else begin
      if (announce_go & cur_link_en) begin
        t_valid <= 1'b1;
        t_word  <= head_word;
        t_last  <= 1'b0;
      end else if (carrier_go & cur_link_en) begin
        t_valid <= 1'b1;
        t_word  <= fill ? 32'd0 : head_word;
        t_last  <= last;
      end else if (t_ready) begin
        t_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  a_in_order:   assert property (@(posedge clk) disable iff (!rst_n) !(accept && skid_valid && !head_load));
  a_a_hold:     assert property (@(posedge clk) disable iff (!rst_n) a_valid && !a_ready |=> a_valid && $stable(a_data) && $stable(a_pos));
  a_t_hold:     assert property (@(posedge clk) disable iff (!rst_n) t_valid && !t_ready |=> t_valid && $stable(t_word));

endmodule
