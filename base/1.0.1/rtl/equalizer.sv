// ============================================================================
// equalizer.sv
// Ten-tap equalizer over both branches
// ============================================================================

module equalizer
  import icic_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_en,
  input  logic                 rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the carrier count and the role of a context are used here.
  input  ctx_t                 ctx_q [NUM_SLOTS],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_SLOTS-1:0] ctx_valid,

  input  logic                 tap_valid,
  output logic                 tap_ready,
  input  logic [31:0]          tap_w [10],
  input  logic                 tap_local,
  input  logic [7:0]           tap_rel,
  input  logic [POS_W-1:0]     tap_pos,
  input  logic [SEQ_W-1:0]     tap_seq,

  input  logic [SEQ_W-1:0]     win_a_seq,
  input  logic [12:0]          win_a_pos,
  input  logic [SEQ_W-1:0]     win_b_seq,
  input  logic [12:0]          win_b_pos,

  output logic                 sym_a_rd_req,
  output logic [10:0]          sym_a_rd_word,
  input  logic                 sym_a_rd_ack,
  input  logic                 sym_a_rd_valid,
  input  logic [63:0]          sym_a_rd_data,
  output logic                 sym_b_rd_req,
  output logic [10:0]          sym_b_rd_word,
  input  logic                 sym_b_rd_ack,
  input  logic                 sym_b_rd_valid,
  input  logic [63:0]          sym_b_rd_data,

  output logic                 c_valid,
  input  logic                 c_ready,
  output logic [31:0]          c_data,
  output logic [7:0]           c_rel,

  output logic [SEQ_W-1:0]     eq_seq,
  output logic [12:0]          eq_pos,
  output logic                 wake
);

  // --------------------------------------------------------------------------
  // Context slots
  // --------------------------------------------------------------------------
  // Slave symbols are passed at once, so the equalizer can come round to a
  // slot whose symbol it has already sent while out_port still holds it.
  // Such a slot counts again only after it has been freed.
  logic [NUM_SLOTS-1:0] passed_slot;
  logic [NUM_SLOTS-1:0] fresh;
  logic                 sent_step;

  assign fresh = ctx_valid & ~passed_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      passed_slot <= '0;
    else
      for (int i = 0; i < NUM_SLOTS; i++)
        if (!ctx_valid[i])
          passed_slot[i] <= 1'b0;
        else if (sent_step & (eq_seq == 2'(i)))
          passed_slot[i] <= 1'b1;

  // --------------------------------------------------------------------------
  // Symbol at work
  // --------------------------------------------------------------------------
  // Work runs at most one symbol ahead of the carriers sent, as the feeds
  // keep the windows' progress against these two symbols only.
  logic [SEQ_W-1:0] work_seq;
  logic             work_near;
  logic             active;
  logic [11:0]      work_ncar;
  logic [11:0]      carrier;
  logic [12:0]      target;
  logic [12:0]      target_next;
  logic             b_live;
  logic             can_open;
  logic             open;
  logic             skip;
  logic             idle_a;
  logic             idle_b;
  logic             aligned_a;
  logic             aligned_b;

  assign work_near = (work_seq == eq_seq) | (work_seq == eq_seq + 2'd1);
  assign can_open  = ~active & fresh[work_seq] & work_near & idle_a & idle_b;
  assign open      = can_open & ctx_q[work_seq].master;
  assign skip      = can_open & ~ctx_q[work_seq].master;

  // --------------------------------------------------------------------------
  // Carrier issue, one product a cycle in tap order
  // --------------------------------------------------------------------------
  logic        issuing;
  logic [3:0]  tap_index;
  logic        local_q;
  logic        slot_free;
  logic        start;
  logic        issue_end;
  logic        symbol_end;
  logic        op_valid;
  logic [3:0]  op_index;
  logic [31:0] op_tap;
  logic [31:0] op_sample;
  logic [31:0] sample_a [5];
  logic [31:0] sample_b [5];

  // A local-only carrier stops after the five products of branch A, as the
  // products of branch B would add zero.
  assign start      = active & ~issuing & tap_valid & aligned_a & (tap_local | aligned_b) & slot_free;
  assign issue_end  = issuing & (tap_index == (local_q ? 4'd4 : 4'd9));
  assign symbol_end = issue_end & (carrier == work_ncar - 12'd1);
  assign tap_ready  = issue_end & clk_en;
  assign op_valid   = start | issuing;
  assign op_index   = issuing ? tap_index : 4'd0;

  // The feeds step to the next carrier with the last product, whose
  // operands are taken at the same edge, so that carriers run back to back.
  assign target_next = issue_end ? target + 13'd1 : target;

  always_comb begin
    op_tap    = tap_w[0];
    op_sample = sample_a[0];
    for (int t = 1; t < 10; t++)
      if (op_index == 4'(t))
        op_tap = tap_w[t];
    for (int t = 1; t < 5; t++)
      if (op_index == 4'(t))
        op_sample = sample_a[t];
    for (int t = 5; t < 10; t++)
      if (op_index == 4'(t))
        op_sample = sample_b[t-5];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      work_seq  <= '0;
      active    <= 1'b0;
      work_ncar <= '0;
      carrier   <= '0;
      target    <= '0;
      b_live    <= 1'b0;
      issuing   <= 1'b0;
      tap_index <= '0;
      local_q   <= 1'b0;
    end else begin
      if (skip)
        work_seq <= work_seq + 2'd1;
      if (open) begin
        active    <= 1'b1;
        work_ncar <= ctx_q[work_seq].ncar;
        carrier   <= '0;
        target    <= 13'd5;
        b_live    <= 1'b0;
      end
      if (start) begin
        issuing   <= 1'b1;
        tap_index <= 4'd1;
        local_q   <= tap_local;
        b_live    <= ~tap_local;
      end else if (issuing) begin
        tap_index <= tap_index + 4'd1;
      end
      if (issue_end) begin
        issuing <= 1'b0;
        carrier <= carrier + 12'd1;
        target  <= target + 13'd1;
      end
      if (symbol_end) begin
        active   <= 1'b0;
        work_seq <= work_seq + 2'd1;
      end
    end

  // --------------------------------------------------------------------------
  // Sample feeds
  // --------------------------------------------------------------------------
  // Branch B is read while the carrier at hand uses it, and ahead of the
  // next carrier while the last one did.
  logic enable_b;

  assign enable_b = active & (tap_valid ? ~tap_local : b_live);

  eq_feed u_feed_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (open),
    .enable    (active),
    .seq       (work_seq),
    .sent_seq  (eq_seq),
    .sent_step (sent_step),
    .ncar      (work_ncar),
    .target    (target_next),
    .win_seq   (win_a_seq),
    .win_pos   (win_a_pos),
    .rd_req    (sym_a_rd_req),
    .rd_word   (sym_a_rd_word),
    .rd_ack    (sym_a_rd_ack),
    .rd_valid  (sym_a_rd_valid),
    .rd_data   (sym_a_rd_data),
    .sample    (sample_a),
    .aligned   (aligned_a),
    .idle      (idle_a)
  );

  eq_feed u_feed_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (open),
    .enable    (enable_b),
    .seq       (work_seq),
    .sent_seq  (eq_seq),
    .sent_step (sent_step),
    .ncar      (work_ncar),
    .target    (target_next),
    .win_seq   (win_b_seq),
    .win_pos   (win_b_pos),
    .rd_req    (sym_b_rd_req),
    .rd_word   (sym_b_rd_word),
    .rd_ack    (sym_b_rd_ack),
    .rd_valid  (sym_b_rd_valid),
    .rd_data   (sym_b_rd_data),
    .sample    (sample_b),
    .aligned   (aligned_b),
    .idle      (idle_b)
  );

  // --------------------------------------------------------------------------
  // Multiply-accumulate
  // --------------------------------------------------------------------------
  logic        res_valid;
  logic [31:0] res_data;

  eq_mac u_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid),
    .op_first  (~issuing),
    .op_last   (issue_end),
    .op_tap    (op_tap),
    .op_sample (op_sample),
    .res_valid (res_valid),
    .res_data  (res_data)
  );

  // --------------------------------------------------------------------------
  // Output slots
  // --------------------------------------------------------------------------
  // A carrier starts only with a slot free for its result, and its
  // reliability waits in that slot.
  logic [31:0] out_data [2];
  logic [7:0]  out_rel [2];
  logic        reserve_ptr;
  logic        fill_ptr;
  logic        read_ptr;
  logic [1:0]  out_count;
  logic [1:0]  pending;
  logic        send;

  assign slot_free = ({1'b0, out_count} + {1'b0, pending}) < 3'd2;
  assign send      = c_valid & c_ready;
  assign c_valid   = (out_count != 2'd0);
  assign c_data    = out_data[read_ptr];
  assign c_rel     = out_rel[read_ptr];

  always_ff @(posedge clk) begin
    if (start)
      out_rel[reserve_ptr] <= tap_rel;
    if (res_valid)
      out_data[fill_ptr] <= res_data;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reserve_ptr <= 1'b0;
      fill_ptr    <= 1'b0;
      read_ptr    <= 1'b0;
      out_count   <= '0;
      pending     <= '0;
    end else begin
      if (start)
        reserve_ptr <= ~reserve_ptr;
      if (res_valid)
        fill_ptr <= ~fill_ptr;
      if (send)
        read_ptr <= ~read_ptr;
      if (start & ~res_valid)
        pending <= pending + 2'd1;
      else if (res_valid & ~start)
        pending <= pending - 2'd1;
      if (res_valid & ~send)
        out_count <= out_count + 2'd1;
      else if (send & ~res_valid)
        out_count <= out_count - 2'd1;
    end

  // --------------------------------------------------------------------------
  // Carriers sent
  // --------------------------------------------------------------------------
  logic sent_last;
  logic sent_skip;

  assign sent_last = ((eq_pos + 13'd1) == {1'b0, ctx_q[eq_seq].ncar});
  assign sent_skip = ~send & fresh[eq_seq] & ~ctx_q[eq_seq].master;
  assign sent_step = (send & sent_last) | sent_skip;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      eq_seq <= '0;
      eq_pos <= '0;
    end else if (sent_step) begin
      eq_seq <= eq_seq + 2'd1;
      eq_pos <= '0;
    end else if (send) begin
      eq_pos <= eq_pos + 13'd1;
    end

  // --------------------------------------------------------------------------
  // Wake
  // --------------------------------------------------------------------------
  // A passed slot must be seen free, so the clock runs until it is.
  assign wake = active | issuing | (pending != 2'd0) | (out_count != 2'd0)
              | ~idle_a | ~idle_b | fresh[work_seq] | fresh[eq_seq]
              | (|(passed_slot & ctx_valid));

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  /* verilator lint_off SYNCASYNCNET */
  // The reset only switches the check off.
  property taps_in_order;
    @(posedge clk) disable iff (!rst_n)
      start |-> (tap_seq == work_seq) && (tap_pos == carrier);
  endproperty
  /* verilator lint_on SYNCASYNCNET */

  assert property (taps_in_order);

endmodule
