// ============================================================================
// out_port.sv
// Output sequencer and read-back reply queue
// ============================================================================

module out_port
  import icic_pkg::*;
(
  input  logic                 clk,
  // rst_n also disables the checks at the end
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  ctx_t                 ctx_q [NUM_SLOTS],
  input  logic [NUM_SLOTS-1:0] ctx_valid,
  output logic                 ctx_release,
  output logic [SEQ_W-1:0]     ctx_release_seq,

  input  logic                 c_valid,
  output logic                 c_ready,
  input  logic [31:0]          c_data,
  input  logic [7:0]           c_rel,

  input  logic                 st_valid,
  output logic                 st_ready,
  input  logic [SEQ_W-1:0]     st_seq,
  input  logic                 st_remote_used,
  input  logic                 st_remote_late,
  input  logic                 st_remote_crc_ok,
  input  logic [1:0]           st_win_a,
  input  logic [1:0]           st_win_b,

  input  logic                 rd_push,
  input  logic                 rd_push_tagged,
  input  logic [SEQ_W-1:0]     rd_push_seq,
  input  logic [7:0]           rd_push_addr,
  input  logic [15:0]          rd_push_data,
  output logic                 inc_read_drop,

  output logic [31:0]          car_out_data,
  output logic [7:0]           car_out_rel,
  output logic                 car_out_hdr,
  output logic                 car_out_valid,
  input  logic                 car_out_ready
);

  localparam int QW = $clog2(READ_QUEUE + 1);
  localparam int TW = $clog2(READS_PER_SYM + 1);

  typedef enum logic [1:0] {
    S_IDLE,
    S_CARRIERS,
    S_TRAILER,
    S_REPLIES
  } state_t;

  // --------------------------------------------------------------------------
  // Output buffer, two words deep
  // --------------------------------------------------------------------------
  // Room for a new word depends on registers only, so car_out_ready never
  // reaches c_ready or st_ready in the same cycle.
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [7:0]  skid_rel;
  logic        skid_hdr;

  logic        room;
  logic        emit;
  logic [31:0] emit_data;
  logic [7:0]  emit_rel;
  logic        emit_hdr;
  logic        pop;

  assign room = ~skid_valid;
  assign pop  = car_out_valid & car_out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_out_valid <= 1'b0;
      car_out_data  <= '0;
      car_out_rel   <= '0;
      car_out_hdr   <= 1'b0;
      skid_valid    <= 1'b0;
      skid_data     <= '0;
      skid_rel      <= '0;
      skid_hdr      <= 1'b0;
    end else begin
      if (pop || !car_out_valid) begin
        if (skid_valid) begin
          car_out_valid <= 1'b1;
          car_out_data  <= skid_data;
          car_out_rel   <= skid_rel;
          car_out_hdr   <= skid_hdr;
          skid_valid    <= 1'b0;
        end else begin
          car_out_valid <= emit;
          if (emit) begin
            car_out_data <= emit_data;
            car_out_rel  <= emit_rel;
            car_out_hdr  <= emit_hdr;
          end
        end
      end else if (emit) begin
        skid_valid <= 1'b1;
        skid_data  <= emit_data;
        skid_rel   <= emit_rel;
        skid_hdr   <= emit_hdr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Symbol sequence
  // --------------------------------------------------------------------------
  state_t           state;
  logic [SEQ_W-1:0] seq;
  logic [11:0]      count;
  logic [15:0]      cur_index;
  logic [11:0]      cur_ncar;
  logic             cur_master;

  assign cur_index  = ctx_q[seq].index;
  assign cur_ncar   = ctx_q[seq].ncar;
  assign cur_master = ctx_q[seq].master;

  // --------------------------------------------------------------------------
  // Reply queue
  // --------------------------------------------------------------------------
  // Entries stay in arrival order, oldest at index 0, and close up behind
  // the one that leaves. An entry that waits belongs to a symbol whose
  // trailer is not out yet.
  logic [READ_QUEUE-1:0] q_valid;
  logic [READ_QUEUE-1:0] q_wait;
  logic [SEQ_W-1:0]      q_seq  [READ_QUEUE];
  logic [7:0]            q_addr [READ_QUEUE];
  logic [15:0]           q_data [READ_QUEUE];

  logic [QW-1:0]         q_count;
  logic [TW-1:0]         wait_count [NUM_SLOTS];
  logic [3:0]            drops      [NUM_SLOTS];

  // trailer of the current symbol out, or leaving now
  logic trailer_out;
  logic trailer_go;

  assign trailer_go  = (state == S_TRAILER) & st_valid & room;
  assign trailer_out = (state == S_REPLIES) | trailer_go;

  // classify and admit a new read
  logic push_wait;
  logic push_drop;
  logic push_take;

  assign push_wait = rd_push_tagged
                   & ctx_valid[rd_push_seq]
                   & ~((rd_push_seq == seq) & trailer_out);
  assign push_drop = rd_push
                   & ((q_count == QW'(READ_QUEUE))
                      | (push_wait & (wait_count[rd_push_seq] == TW'(READS_PER_SYM))));
  assign push_take = rd_push & ~push_drop;

  assign inc_read_drop = push_drop;

  // choose the oldest entry that may leave now
  logic [READ_QUEUE-1:0] eligible;
  logic [READ_QUEUE-1:0] pick;
  logic [READ_QUEUE-1:0] behind;
  logic                  reply_ready;

  always_comb begin
    for (int i = 0; i < READ_QUEUE; i++) begin
      case (state)
        S_IDLE:    eligible[i] = q_valid[i] & ~q_wait[i];
        S_REPLIES: eligible[i] = q_valid[i] & q_wait[i] & (q_seq[i] == seq);
        default:   eligible[i] = 1'b0;
      endcase
    end
  end

  always_comb begin
    logic found;
    found = 1'b0;
    for (int i = 0; i < READ_QUEUE; i++) begin
      pick[i]   = eligible[i] & ~found;
      found     = found | eligible[i];
      behind[i] = found;
    end
  end

  assign reply_ready = |eligible;

  logic [7:0]       pick_addr;
  logic [15:0]      pick_data;
  logic             pick_wait;
  logic [SEQ_W-1:0] pick_seq;

  always_comb begin
    pick_addr = '0;
    pick_data = '0;
    pick_wait = 1'b0;
    pick_seq  = '0;
    for (int i = 0; i < READ_QUEUE; i++) begin
      pick_addr = pick_addr | ({8{pick[i]}} & q_addr[i]);
      pick_data = pick_data | ({16{pick[i]}} & q_data[i]);
      pick_wait = pick_wait | (pick[i] & q_wait[i]);
      pick_seq  = pick_seq | ({SEQ_W{pick[i]}} & q_seq[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Word choice
  // --------------------------------------------------------------------------
  logic header_go;
  logic carrier_go;
  logic reply_go;
  logic release_go;
  logic last_carrier;

  assign last_carrier = (count == cur_ncar - 12'd1);

  // Replies waiting between symbols go ahead of the next header, so that a
  // reply never lands inside a later symbol.
  assign reply_go   = room & reply_ready;
  assign header_go  = (state == S_IDLE) & room & ~reply_ready & ctx_valid[seq];
  assign carrier_go = (state == S_CARRIERS) & room & c_valid;
  assign release_go = (state == S_REPLIES) & (wait_count[seq] == '0);

  assign c_ready  = (state == S_CARRIERS) & room;
  assign st_ready = (state == S_TRAILER) & room;

  assign ctx_release     = release_go;
  assign ctx_release_seq = seq;

  always_comb begin
    emit      = 1'b0;
    emit_data = '0;
    emit_rel  = '0;
    emit_hdr  = 1'b0;
    if (reply_go) begin
      emit      = 1'b1;
      emit_hdr  = 1'b1;
      emit_data = {OUT_READ, pick_addr, 4'd0, pick_data};
    end else if (header_go) begin
      emit      = 1'b1;
      emit_hdr  = 1'b1;
      emit_data = {OUT_SYMBOL, 11'd0, cur_master, cur_index};
    end else if (carrier_go) begin
      emit      = 1'b1;
      emit_data = c_data;
      emit_rel  = c_rel;
    end else if (trailer_go) begin
      emit      = 1'b1;
      emit_hdr  = 1'b1;
      emit_data = {OUT_TRAILER, drops[seq], 1'b0, st_remote_used, st_win_b, st_win_a,
                   st_remote_late, st_remote_crc_ok, cur_index};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (header_go) begin
            state <= cur_master ? S_CARRIERS : S_TRAILER;
          end
        end
        S_CARRIERS: begin
          if (carrier_go && last_carrier) begin
            state <= S_TRAILER;
          end
        end
        S_TRAILER: begin
          if (trailer_go) begin
            state <= S_REPLIES;
          end
        end
        default: begin
          if (release_go) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq   <= '0;
      count <= '0;
    end else begin
      if (release_go) begin
        seq <= seq + SEQ_W'(1);
      end
      if (header_go || carrier_go) begin
        count <= header_go ? 12'd0 : count + 12'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reply queue update
  // --------------------------------------------------------------------------
  logic [QW-1:0] tail;

  assign tail = q_count - QW'(reply_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= '0;
      q_wait  <= '0;
      q_count <= '0;
      for (int i = 0; i < READ_QUEUE; i++) begin
        q_seq[i]  <= '0;
        q_addr[i] <= '0;
        q_data[i] <= '0;
      end
    end else begin
      for (int i = 0; i < READ_QUEUE - 1; i++) begin
        if (reply_go && behind[i]) begin
          q_valid[i] <= q_valid[i+1];
          q_wait[i]  <= q_wait[i+1];
          q_seq[i]   <= q_seq[i+1];
          q_addr[i]  <= q_addr[i+1];
          q_data[i]  <= q_data[i+1];
        end
      end
      if (reply_go && behind[READ_QUEUE-1]) begin
        q_valid[READ_QUEUE-1] <= 1'b0;
      end
      for (int i = 0; i < READ_QUEUE; i++) begin
        if (push_take && tail == QW'(i)) begin
          q_valid[i] <= 1'b1;
          q_wait[i]  <= push_wait;
          q_seq[i]   <= rd_push_seq;
          q_addr[i]  <= rd_push_addr;
          q_data[i]  <= rd_push_data;
        end
      end
      q_count <= tail + QW'(push_take);
    end
  end

  // waiting replies and dropped reads per symbol
  for (genvar t = 0; t < NUM_SLOTS; t++) begin : g_tag
    logic add;
    logic remove;
    logic lost;

    assign add    = push_take & push_wait & (rd_push_seq == SEQ_W'(t));
    assign remove = reply_go & pick_wait & (pick_seq == SEQ_W'(t));
    assign lost   = push_drop & push_wait & (rd_push_seq == SEQ_W'(t));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_count[t] <= '0;
      end else if (add && !remove) begin
        wait_count[t] <= wait_count[t] + TW'(1);
      end else if (remove && !add) begin
        wait_count[t] <= wait_count[t] - TW'(1);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drops[t] <= '0;
      end else if (trailer_go && seq == SEQ_W'(t)) begin
        drops[t] <= '0;
      end else if (lost && drops[t] != 4'd15) begin
        drops[t] <= drops[t] + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  a_hold:       assert property (@(posedge clk) disable iff (!rst_n)
                                 car_out_valid && !car_out_ready |=> car_out_valid && $stable(car_out_data)
                                                                     && $stable(car_out_rel) && $stable(car_out_hdr));
  a_status_seq: assert property (@(posedge clk) disable iff (!rst_n) trailer_go |-> st_seq == seq);
  a_own_slot:   assert property (@(posedge clk) disable iff (!rst_n) state != S_IDLE |-> ctx_valid[seq]);

endmodule
