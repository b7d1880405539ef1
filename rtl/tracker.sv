// ============================================================================
// tracker.sv
// Gain and slope tracking with coefficient store
// ============================================================================

module tracker
  import icic_pkg::*;
#(
  parameter int EXT_HIST = 0
) (
  input  logic             clk,
  input  logic             clk_en,
  input  logic             rst_n,
  input  logic             test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Index, passes, noise and the link fields belong to other units.
  input  ctx_t             ctx_q [NUM_SLOTS],
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             s_valid,
  output logic             s_ready,
  input  carrier_t         s_data,
  input  logic [POS_W-1:0] s_pos,
  input  logic [SEQ_W-1:0] s_seq,

  /* verilator lint_off UNUSEDSIGNAL */
  // Read only when the count comes from outside.
  input  logic [1:0]       hist_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]       hist_out,
  output logic [1:0]       win_sel [NUM_SLOTS],

  output logic             mem_men  [3],
  output logic             mem_wen  [3],
  output logic             mem_ren  [3],
  output logic [9:0]       mem_addr [3],
  output logic [63:0]      mem_din  [3],
  input  logic [63:0]      mem_dout [3],

  input  logic             rd_req,
  input  logic [1:0]       rd_bank,
  input  logic [9:0]       rd_addr,
  output logic             rd_ack,
  output logic             rd_valid,
  output logic [63:0]      rd_data,

  output logic [SEQ_W-1:0] prog_seq,
  output logic [12:0]      prog_pos,
  output logic [2:0]       prog_gen,
  output logic             wake
);

  // --------------------------------------------------------------------------
  // Intake
  // --------------------------------------------------------------------------
  // Carrier k lives in macro k mod 3 at address k div 3.
  logic        take;
  logic        first_in;
  logic        last_in;
  logic [1:0]  bank_in;
  logic [9:0]  addr_in;
  logic [1:0]  next_bank;
  logic [9:0]  next_addr;
  logic [11:0] ncar_in;

  logic             st1_valid;
  carrier_t         st1_data;
  logic             st1_first;
  logic             st1_last;
  logic [SEQ_W-1:0] st1_seq;
  logic [1:0]       st1_bank;
  logic [9:0]       st1_addr;

  logic             st2_valid;

  assign ncar_in  = ctx_q[s_seq].ncar;
  assign first_in = (s_pos == '0);
  assign last_in  = (s_pos == ncar_in - 12'd1);
  assign bank_in  = first_in ? 2'd0 : next_bank;
  assign addr_in  = first_in ? 10'd0 : next_addr;

  // The window takes the same carriers and sees only its own ready, so
  // this one never holds a carrier back.
  assign s_ready = clk_en;
  assign take    = s_valid & s_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_bank <= '0;
      next_addr <= '0;
      st1_valid <= 1'b0;
    end else begin
      st1_valid <= take;
      if (take) begin
        next_bank <= (bank_in == 2'd2) ? 2'd0 : bank_in + 2'd1;
        next_addr <= (bank_in == 2'd2) ? addr_in + 10'd1 : addr_in;
      end
    end

  logic clk_st1;

  cell_clock_gate u_bank_cg_st1 (
    .clk     (clk),
    .en      (take),
    .test_en (test_mode),
    .gclk    (clk_st1)
  );

  always_ff @(posedge clk_st1)
    if (take) begin
      st1_data  <= s_data;
      st1_first <= first_in;
      st1_last  <= last_in;
      st1_seq   <= s_seq;
      st1_bank  <= bank_in;
      st1_addr  <= addr_in;
    end

  // --------------------------------------------------------------------------
  // Stage 1: history, pilot measurement, hold, own read
  // --------------------------------------------------------------------------
  logic [1:0]         hist_start;
  logic [1:0]         hist_sym;
  logic [1:0]         hist1;
  logic signed [15:0] measured_re;
  logic signed [15:0] measured_im;
  logic signed [15:0] hold_re;
  logic signed [15:0] hold_im;
  logic               hold_has;
  logic signed [15:0] mh1_re;
  logic signed [15:0] mh1_im;
  logic               has1;
  logic               own_read;

  function automatic logic signed [15:0] measure(input logic signed [13:0] x, input logic negate);
    if (!negate)
      return {x, 2'b00};
    else if (x == -14'sd8192)
      return 16'sh7fff;
    else
      return -{x, 2'b00};
  endfunction

  generate
    if (EXT_HIST != 0) begin : g_ext_hist
      assign hist_start = hist_in;
      assign hist_out   = hist_sym;
    end else begin : g_own_hist
      logic [1:0] hist_count;

      assign hist_start = (ctx_q[st1_seq].role_change | ctx_q[st1_seq].ncar_change) ? 2'd0 : hist_count;
      assign hist_out   = hist_count;

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          hist_count <= '0;
        else if (st1_valid & st1_last)
          hist_count <= (hist_count == 2'd2) ? 2'd2 : hist_count + 2'd1;
        else if (st1_valid & st1_first)
          hist_count <= hist_start;
    end
  endgenerate

  assign hist1       = st1_first ? hist_start : hist_sym;
  assign measured_re = measure(st1_data.re, st1_data.polarity);
  assign measured_im = measure(st1_data.im, st1_data.polarity);
  assign mh1_re      = st1_data.pilot ? measured_re : hold_re;
  assign mh1_im      = st1_data.pilot ? measured_im : hold_im;
  assign has1        = st1_data.pilot | (hold_has & ~st1_first);
  assign own_read    = st1_valid & (hist1 != 2'd0);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hist_sym <= '0;
      hold_has <= 1'b0;
    end else if (st1_valid) begin
      hist_sym <= hist1;
      hold_has <= has1;
    end

  logic hold_load;
  logic clk_hold;

  assign hold_load = st1_valid & st1_data.pilot;

  cell_clock_gate u_bank_cg_hold (
    .clk     (clk),
    .en      (hold_load),
    .test_en (test_mode),
    .gclk    (clk_hold)
  );

  always_ff @(posedge clk_hold)
    if (hold_load) begin
      hold_re <= measured_re;
      hold_im <= measured_im;
    end

  // --------------------------------------------------------------------------
  // Stages 2 to 4: port register, read latency, then update
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic signed [15:0] mh_re;
    logic signed [15:0] mh_im;
    logic               has;
    logic [1:0]         hist;
    logic [3:0]         alpha_sh;
    logic [3:0]         beta_sh;
    logic               pilot;
    logic               first;
    logic               last;
    logic [SEQ_W-1:0]   seq;
    logic [1:0]         bank;
    logic [9:0]         addr;
  } update_t;

  update_t st1_out;
  update_t st2;
  update_t st3;
  update_t st4;
  logic    st3_valid;
  logic    st4_valid;

  assign st1_out.mh_re    = mh1_re;
  assign st1_out.mh_im    = mh1_im;
  assign st1_out.has      = has1;
  assign st1_out.hist     = hist1;
  assign st1_out.alpha_sh = ctx_q[st1_seq].alpha_sh;
  assign st1_out.beta_sh  = ctx_q[st1_seq].beta_sh;
  assign st1_out.pilot    = st1_data.pilot;
  assign st1_out.first    = st1_first;
  assign st1_out.last     = st1_last;
  assign st1_out.seq      = st1_seq;
  assign st1_out.bank     = st1_bank;
  assign st1_out.addr     = st1_addr;

  always_ff @(posedge clk) begin
    st2 <= st1_out;
    st3 <= st2;
    st4 <= st3;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      st2_valid <= 1'b0;
      st3_valid <= 1'b0;
      st4_valid <= 1'b0;
    end else begin
      st2_valid <= st1_valid;
      st3_valid <= st2_valid;
      st4_valid <= st3_valid;
    end

  logic [63:0]        capture [3];
  logic [63:0]        stored;
  logic [63:0]        stored_used;
  logic signed [15:0] gain_re;
  logic signed [15:0] gain_im;
  logic signed [15:0] slope_re;
  logic signed [15:0] slope_im;

  always_comb
    case (st4.bank)
      2'd0:    stored = capture[0];
      2'd1:    stored = capture[1];
      default: stored = capture[2];
    endcase

  // With no history the stored word is unread and may hold anything, so it
  // is cleared here rather than left to the update's selection.
  assign stored_used = (st4.hist != 2'd0) ? stored : 64'h0;

  tracker_update u_update_re (
    .gain      (stored_used[63:48]),
    .slope     (stored_used[31:16]),
    .held      (st4.mh_re),
    .has_held  (st4.has),
    .hist      (st4.hist),
    .alpha_sh  (st4.alpha_sh),
    .beta_sh   (st4.beta_sh),
    .gain_new  (gain_re),
    .slope_new (slope_re)
  );

  tracker_update u_update_im (
    .gain      (stored_used[47:32]),
    .slope     (stored_used[15:0]),
    .held      (st4.mh_im),
    .has_held  (st4.has),
    .hist      (st4.hist),
    .alpha_sh  (st4.alpha_sh),
    .beta_sh   (st4.beta_sh),
    .gain_new  (gain_im),
    .slope_new (slope_im)
  );

  // --------------------------------------------------------------------------
  // Stage 5: write data, slope metric
  // --------------------------------------------------------------------------
  logic               st5_valid;
  logic [1:0]         st5_bank;
  logic [9:0]         st5_addr;
  logic [63:0]        st5_data;
  logic               st5_pilot;
  logic               st5_first;

  always_ff @(posedge clk) begin
    st5_bank  <= st4.bank;
    st5_addr  <= st4.addr;
    st5_data  <= {gain_re, gain_im, slope_re, slope_im};
    st5_pilot <= st4.pilot;
    st5_first <= st4.first;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      st5_valid <= 1'b0;
    else
      st5_valid <= st4_valid;

  // The sum of up to 4095 pilots stays below 2^28, so the 32-bit
  // saturation of the metric never acts and 28 bits hold it exactly.
  logic [27:0] metric;
  logic [27:0] metric_base;
  logic [27:0] metric_sum;
  logic [27:0] metric_next;
  logic [15:0] flip_re;
  logic [15:0] flip_im;

  // |x| is taken as (x xor sign) + sign, inside one sum.
  assign flip_re     = st5_data[31:16] ^ {16{st5_data[31]}};
  assign flip_im     = st5_data[15:0] ^ {16{st5_data[15]}};
  assign metric_base = st5_first ? 28'h0 : metric;
  assign metric_sum  = metric_base + {12'h0, flip_re} + {12'h0, flip_im}
                     + {27'h0, st5_data[31]} + {27'h0, st5_data[15]};

  always_comb
    if (!st5_valid)
      metric_next = metric;
    else if (st5_pilot)
      metric_next = metric_sum;
    else if (st5_first)
      metric_next = 28'h0;
    else
      metric_next = metric;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      metric <= '0;
    else
      metric <= metric_next;

  // --------------------------------------------------------------------------
  // Window choice and progress, at stage 4
  // --------------------------------------------------------------------------
  // The window waits for the first position of a symbol, so the choice is
  // made a stage ahead of the metric. It takes the metric's next value,
  // which holds the last carrier of the symbol before.
  logic [19:0] level;
  logic [1:0]  choice;

  assign level = (st4.hist == 2'd0) ? 20'h0 : metric_next[27:8];

  always_comb begin
    if (ctx_q[st4.seq].win_ovr_en)
      choice = ctx_q[st4.seq].win_ovr_sel;
    else if (level < {4'h0, ctx_q[st4.seq].thr1})
      choice = 2'd0;
    else if (level < {4'h0, ctx_q[st4.seq].thr2})
      choice = 2'd1;
    else if (level < {4'h0, ctx_q[st4.seq].thr3})
      choice = 2'd2;
    else
      choice = 2'd3;
  end

  // A position is reported while its write is still in stage 5. Until the
  // write has gone its macro is busy, so the solver cannot read the
  // position first.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      win_sel  <= '{default: '0};
      prog_seq <= '0;
      prog_pos <= '0;
      prog_gen <= '0;
    end else if (st4_valid) begin
      if (st4.first)
        win_sel[st4.seq] <= choice;
      if (st4.last) begin
        prog_seq <= st4.seq + 2'd1;
        prog_pos <= '0;
        prog_gen <= ctx_q[st4.seq].gen + 3'd1;
      end else begin
        prog_seq <= st4.seq;
        prog_pos <= st4.first ? 13'd1 : prog_pos + 13'd1;
        prog_gen <= ctx_q[st4.seq].gen;
      end
    end

  // --------------------------------------------------------------------------
  // Macro access
  // --------------------------------------------------------------------------
  // A carrier's write reaches its macro four cycles after its read. After
  // a gap in a burst it can meet the read of the carrier three later, and
  // at a symbol start the read of a new carrier. Such a write waits in the
  // late slot until its macro is free, at most two cycles. Reads come
  // first because their data is due at stage 4.
  logic        late_valid;
  logic        late_go;
  logic        write_go;
  logic        defer;
  logic [1:0]  late_bank;
  logic [9:0]  late_addr;
  logic [63:0] late_data;
  logic [2:0]  read_hit;
  logic [2:0]  write_hit;
  logic [2:0]  late_hit;
  logic [2:0]  solver_hit;
  logic [2:0]  busy;

  assign late_go  = late_valid & ~(own_read & (st1_bank == late_bank));
  assign write_go = st5_valid & ~(own_read & (st1_bank == st5_bank))
                  & ~(late_go & (late_bank == st5_bank));
  assign defer    = st5_valid & ~write_go;

  always_comb
    for (int b = 0; b < 3; b++) begin
      read_hit[b]  = own_read & (st1_bank == 2'(b));
      write_hit[b] = write_go & (st5_bank == 2'(b));
      late_hit[b]  = late_go & (late_bank == 2'(b));
      busy[b]      = read_hit[b] | write_hit[b] | late_hit[b];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      late_valid <= 1'b0;
    else
      late_valid <= (late_valid & ~late_go) | defer;

  // The gate opens on every write in stage 5, because defer depends on the
  // read decode and the context and would reach the gate too late.
  logic clk_late;

  cell_clock_gate u_bank_cg_late (
    .clk     (clk),
    .en      (st5_valid),
    .test_en (test_mode),
    .gclk    (clk_late)
  );

  always_ff @(posedge clk_late)
    if (defer) begin
      late_bank <= st5_bank;
      late_addr <= st5_addr;
      late_data <= st5_data;
    end

  // Solver reads take the macros that the tracker leaves free
  logic solver_busy;

  always_comb
    case (rd_bank)
      2'd0:    solver_busy = busy[0];
      2'd1:    solver_busy = busy[1];
      default: solver_busy = busy[2];
    endcase

  assign rd_ack = rd_req & clk_en & ~solver_busy;

  always_comb
    for (int b = 0; b < 3; b++)
      solver_hit[b] = rd_ack & (rd_bank == 2'(b));

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // Every macro input comes straight from these registers, which the
  // layout places beside the macro pins.
  logic        port_men_q  [3];
  logic        port_wen_q  [3];
  logic        port_ren_q  [3];
  logic [9:0]  port_addr_q [3];
  logic [63:0] port_din_q  [3];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_men_q <= '{default: 1'b0};
      port_wen_q <= '{default: 1'b0};
      port_ren_q <= '{default: 1'b0};
    end else begin
      for (int b = 0; b < 3; b++) begin
        port_wen_q[b] <= write_hit[b] | late_hit[b];
        port_ren_q[b] <= read_hit[b] | solver_hit[b];
        port_men_q[b] <= write_hit[b] | late_hit[b] | read_hit[b] | solver_hit[b];
      end
    end

  always_ff @(posedge clk)
    for (int b = 0; b < 3; b++) begin
      if (late_hit[b])
        port_addr_q[b] <= late_addr;
      else if (write_hit[b])
        port_addr_q[b] <= st5_addr;
      else if (read_hit[b])
        port_addr_q[b] <= st1_addr;
      else
        port_addr_q[b] <= rd_addr;
      port_din_q[b] <= late_hit[b] ? late_data : st5_data;
    end

  assign mem_men  = port_men_q;
  assign mem_wen  = port_wen_q;
  assign mem_ren  = port_ren_q;
  assign mem_addr = port_addr_q;
  assign mem_din  = port_din_q;

  // Macro outputs arrive late in the cycle, so they go straight into flops.
  always_ff @(posedge clk)
    for (int b = 0; b < 3; b++)
      capture[b] <= mem_dout[b];

  // --------------------------------------------------------------------------
  // Solver read data, three cycles after the acknowledge
  // --------------------------------------------------------------------------
  logic [2:0] solver_valid;
  logic [1:0] solver_pipe_bank [3];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      solver_valid     <= '0;
      solver_pipe_bank <= '{default: '0};
    end else begin
      solver_valid        <= {solver_valid[1:0], rd_ack};
      solver_pipe_bank[0] <= rd_bank;
      solver_pipe_bank[1] <= solver_pipe_bank[0];
      solver_pipe_bank[2] <= solver_pipe_bank[1];
    end

  assign rd_valid = solver_valid[2];

  always_comb
    case (solver_pipe_bank[2])
      2'd0:    rd_data = capture[0];
      2'd1:    rd_data = capture[1];
      default: rd_data = capture[2];
    endcase

  // --------------------------------------------------------------------------
  // Wake
  // --------------------------------------------------------------------------
  // The clock enable follows wake a cycle late, which gives the port
  // registers the edge that takes their last access into the macro.
  assign wake = st1_valid | st2_valid | st3_valid | st4_valid | st5_valid
              | late_valid | (|solver_valid);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  /* verilator lint_off SYNCASYNCNET */
  // The reset only switches the checks off.
  property one_access_per_macro;
    @(posedge clk) disable iff (!rst_n)
      ((read_hit & write_hit) == 3'b000) && ((read_hit & late_hit) == 3'b000)
      && ((write_hit & late_hit) == 3'b000) && ((solver_hit & busy) == 3'b000);
  endproperty

  // The late slot holds one write, so a write that cannot go in the cycle
  // the slot stays full would be lost.
  property late_slot_free;
    @(posedge clk) disable iff (!rst_n)
      !(late_valid && !late_go && defer);
  endproperty

  // No solver read reaches a macro that still owes a write.
  property no_read_before_write;
    @(posedge clk) disable iff (!rst_n)
      rd_ack |-> !(late_valid && (late_bank == rd_bank)) && !(defer && (st5_bank == rd_bank));
  endproperty
  /* verilator lint_on SYNCASYNCNET */

  assert property (one_access_per_macro);
  assert property (late_slot_free);
  assert property (no_read_before_write);

endmodule
