// ============================================================================
// cmac.sv
// Pass engine of one carrier, complex multiply-accumulate
// ============================================================================

module cmac #(
  parameter int PASS_MAX = 15
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         offer,
  input  logic         load,
  input  logic [129:0] ld_diag,
  input  logic [231:0] ld_e,
  input  logic [173:0] ld_f,
  input  logic [191:0] ld_c,
  input  logic [63:0]  ld_w0,
  input  logic [3:0]   ld_passes,
  input  logic [11:0]  ld_meta,

  output logic         busy,
  output logic         last_issue,
  output logic         res_pending,
  output logic         res_ready,
  input  logic         res_take,
  output logic [319:0] res_taps,
  output logic [11:0]  res_meta
);

  // --------------------------------------------------------------------------
  // Issue table of the 38 products of a pass
  // --------------------------------------------------------------------------
  localparam int         PASS_LAST = 37;
  localparam logic [1:0] KIND_DIAG = 2'd0;
  localparam logic [1:0] KIND_E    = 2'd1;
  localparam logic [1:0] KIND_F    = 2'd2;

  typedef struct packed {
    logic [3:0] row;
    logic [3:0] col;
    logic [1:0] kind;
    logic [2:0] index;
    logic       conj;
    logic       first;
    logic       last;
  } issue_t;

  // Row t holds the taps of its own branch within two places, in rising order
  function automatic issue_t [63:0] build_issue_table();
    issue_t [63:0] table_out;
    int n;
    table_out = '0;
    n = 0;
    for (int t = 0; t < 10; t++) begin
      int b;
      int m;
      int lo;
      int hi;
      b = t / 5;
      m = (t % 5) - 2;
      lo = (m - 2 < -2) ? -2 : m - 2;
      hi = (m + 2 > 2) ? 2 : m + 2;
      for (int mc = lo; mc <= hi; mc++) begin
        issue_t entry;
        entry.row   = 4'(t);
        entry.col   = 4'(5 * b + mc + 2);
        entry.first = (mc == lo);
        entry.last  = (mc == hi);
        entry.conj  = 1'b0;
        entry.index = 3'd0;
        if (mc == m) begin
          entry.kind = KIND_DIAG;
        end else if (mc == m + 1) begin
          entry.kind  = KIND_E;
          entry.index = 3'(4 * b + m + 2);
        end else if (mc == m - 1) begin
          entry.kind  = KIND_E;
          entry.index = 3'(4 * b + m + 1);
          entry.conj  = 1'b1;
        end else if (mc == m + 2) begin
          entry.kind  = KIND_F;
          entry.index = 3'(3 * b + m + 2);
        end else begin
          entry.kind  = KIND_F;
          entry.index = 3'(3 * b + m);
          entry.conj  = 1'b1;
        end
        table_out[n] = entry;
        n++;
      end
    end
    return table_out;
  endfunction

  localparam issue_t [63:0] ISSUE_TABLE = build_issue_table();

  // --------------------------------------------------------------------------
  // Operand set of the current carrier
  // --------------------------------------------------------------------------
  logic [12:0]        diag_q [10];
  logic signed [13:0] e_re_q [8];
  logic signed [13:0] e_im_q [8];
  logic               e_st_q [8];
  logic signed [13:0] f_re_q [6];
  logic signed [13:0] f_im_q [6];
  logic               f_st_q [6];
  logic [31:0]        c_q    [6];
  logic [63:0]        w0_q;
  logic [3:0]         passes_q;
  logic [11:0]        meta_q;

  // The offer comes from registers of the solver and covers every load, so
  // the gate does not wait for the array's hand-off logic behind load.
  logic clk_operands;

  cell_clock_gate u_bank_cg_operands (
    .clk     (clk),
    .en      (offer),
    .test_en (test_mode),
    .gclk    (clk_operands)
  );

  always_ff @(posedge clk_operands) begin
    if (load) begin
      for (int i = 0; i < 10; i++) begin
        diag_q[i] <= ld_diag[13*i +: 13];
      end
      for (int i = 0; i < 8; i++) begin
        e_re_q[i] <= ld_e[29*i+15 +: 14];
        e_im_q[i] <= ld_e[29*i+1 +: 14];
        e_st_q[i] <= ld_e[29*i];
      end
      for (int i = 0; i < 6; i++) begin
        f_re_q[i] <= ld_f[29*i+15 +: 14];
        f_im_q[i] <= ld_f[29*i+1 +: 14];
        f_st_q[i] <= ld_f[29*i];
      end
      for (int i = 0; i < 6; i++) begin
        c_q[i] <= ld_c[32*i +: 32];
      end
      w0_q   <= ld_w0;
      meta_q <= ld_meta;
    end
  end

  // --------------------------------------------------------------------------
  // Issue sequencer
  // --------------------------------------------------------------------------
  logic [5:0] issue_q;
  logic [3:0] pass_q;

  assign last_issue = busy && (issue_q == 6'(PASS_LAST)) && (pass_q == passes_q - 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      issue_q  <= 6'd0;
      pass_q   <= 4'd0;
      passes_q <= 4'd0;
    end else if (load) begin
      busy     <= 1'b1;
      issue_q  <= 6'd0;
      pass_q   <= 4'd0;
      passes_q <= ld_passes;
    end else if (last_issue) begin
      busy <= 1'b0;
    end else if (busy) begin
      if (issue_q == 6'(PASS_LAST)) begin
        issue_q <= 6'd0;
        pass_q  <= pass_q + 4'd1;
      end else begin
        issue_q <= issue_q + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap buffers
  // --------------------------------------------------------------------------
  // A single pass reads only the MRC taps, so an array whose pass maximum is
  // 1 keeps one buffer, which every pass writes.
  localparam int BUFFERS = (PASS_MAX > 1) ? 2 : 1;

  logic [31:0] taps_q [BUFFERS][10];
  logic [31:0] prev_taps [10];

  logic        wb_valid;
  logic [3:0]  wb_row;
  logic [31:0] wb_tap;

  logic clk_taps;

  cell_clock_gate u_bank_cg_taps (
    .clk     (clk),
    .en      (wb_valid),
    .test_en (test_mode),
    .gclk    (clk_taps)
  );

  if (BUFFERS == 2) begin : g_two_buffers
    // Pass p reads buffer (P - p) mod 2 and writes the other, so that the
    // last pass always ends in buffer 0, which holds the result until it is
    // taken.
    logic read_buf;
    logic op_buf_q;
    logic pr_buf_q;
    logic acc_buf_q;

    assign read_buf = passes_q[0] ^ pass_q[0];

    // Write buffer, along the product pipeline
    always_ff @(posedge clk) begin
      op_buf_q  <= ~read_buf;
      pr_buf_q  <= op_buf_q;
      acc_buf_q <= pr_buf_q;
    end

    always_ff @(posedge clk_taps) begin
      for (int b = 0; b < 2; b++) begin
        for (int t = 0; t < 10; t++) begin
          if (wb_valid && (acc_buf_q == 1'(b)) && (wb_row == 4'(t))) begin
            taps_q[b][t] <= wb_tap;
          end
        end
      end
    end

    always_comb begin
      for (int t = 0; t < 10; t++) begin
        prev_taps[t] = taps_q[read_buf][t];
      end
    end
  end else begin : g_one_buffer
    always_ff @(posedge clk_taps) begin
      for (int t = 0; t < 10; t++) begin
        if (wb_valid && (wb_row == 4'(t))) begin
          taps_q[0][t] <= wb_tap;
        end
      end
    end

    always_comb begin
      for (int t = 0; t < 10; t++) begin
        prev_taps[t] = taps_q[0][t];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operand stage
  // --------------------------------------------------------------------------
  issue_t             entry;
  logic signed [13:0] od_re;
  logic signed [13:0] od_im;
  logic               od_st;
  logic signed [15:0] t_re;
  logic signed [14:0] t_im;

  assign entry = ISSUE_TABLE[issue_q];

  logic [12:0] diag_sel;

  always_comb begin
    od_re = 14'sd0;
    od_im = 14'sd0;
    od_st = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if ((entry.kind == KIND_E) && (entry.index == 3'(i))) begin
        od_re = e_re_q[i];
        od_im = e_im_q[i];
        od_st = e_st_q[i];
      end
    end
    for (int i = 0; i < 6; i++) begin
      if ((entry.kind == KIND_F) && (entry.index == 3'(i))) begin
        od_re = f_re_q[i];
        od_im = f_im_q[i];
        od_st = f_st_q[i];
      end
    end
    diag_sel = 13'd0;
    for (int i = 0; i < 10; i++) begin
      if (entry.row == 4'(i)) begin
        diag_sel = diag_q[i];
      end
    end
  end

  always_comb begin
    if (entry.kind == KIND_DIAG) begin
      t_re = 16'sd16384 - $signed({3'd0, diag_sel});
      t_im = 15'sd0;
    end else begin
      t_re = -16'(od_re);
      t_im = entry.conj ? 15'(od_im) + 15'(od_st) : -15'(od_im);
    end
  end

  logic [31:0] w_col;

  always_comb begin
    if (pass_q == 4'd0) begin
      case (entry.col)
        4'd2:    w_col = w0_q[63:32];
        4'd7:    w_col = w0_q[31:0];
        default: w_col = 32'd0;
      endcase
    end else begin
      w_col = 32'd0;
      for (int t = 0; t < 10; t++) begin
        if (entry.col == 4'(t)) begin
          w_col = prev_taps[t];
        end
      end
    end
  end

  // Gauss product with k1 = c(a+b), k2 = a(d-c) and k3 = b(c+d)
  logic signed [15:0] op_a_q;
  logic signed [14:0] op_b_q;
  logic signed [16:0] op_ab_q;
  logic signed [15:0] op_c_q;
  logic signed [16:0] op_dmc_q;
  logic signed [16:0] op_cpd_q;
  logic               op_valid_q;
  logic               op_first_q;
  logic               op_last_q;
  logic [3:0]         op_row_q;

  always_ff @(posedge clk) begin
    op_a_q     <= t_re;
    op_b_q     <= t_im;
    op_ab_q    <= 17'(t_re) + 17'(t_im);
    op_c_q     <= w_col[31:16];
    op_dmc_q   <= 17'($signed(w_col[15:0])) - 17'($signed(w_col[31:16]));
    op_cpd_q   <= 17'($signed(w_col[15:0])) + 17'($signed(w_col[31:16]));
    op_first_q <= entry.first;
    op_last_q  <= entry.last;
    op_row_q   <= entry.row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= busy;
    end
  end

  // --------------------------------------------------------------------------
  // Product stage
  // --------------------------------------------------------------------------
  // The three products are registered apart, and their sums are formed in
  // the accumulator, to keep the multipliers alone in this stage.
  logic signed [30:0] k1;
  logic signed [30:0] k2;
  logic signed [30:0] k3;
  logic signed [30:0] k1_q;
  logic signed [30:0] k2_q;
  logic signed [30:0] k3_q;
  logic               pr_valid_q;
  logic               pr_first_q;
  logic               pr_last_q;
  logic [3:0]         pr_row_q;

  assign k1 = op_c_q * op_ab_q;
  assign k2 = op_a_q * op_dmc_q;
  assign k3 = op_b_q * op_cpd_q;

  always_ff @(posedge clk) begin
    k1_q       <= k1;
    k2_q       <= k2;
    k3_q       <= k3;
    pr_first_q <= op_first_q;
    pr_last_q  <= op_last_q;
    pr_row_q   <= op_row_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr_valid_q <= 1'b0;
    end else begin
      pr_valid_q <= op_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------
  logic [31:0]        c_row;
  logic signed [31:0] base_re;
  logic signed [31:0] base_im;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [31:0] acc_re_q;
  logic signed [31:0] acc_im_q;
  logic               acc_last_q;
  logic [3:0]         acc_row_q;

  function automatic logic signed [31:0] sat32(input logic signed [33:0] v);
    if (v > 34'sh0_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (v < -34'sh0_8000_0000) begin
      return -32'sh8000_0000;
    end
    return v[31:0];
  endfunction

  always_comb begin
    case (pr_row_q)
      4'd1:    c_row = c_q[0];
      4'd2:    c_row = c_q[1];
      4'd3:    c_row = c_q[2];
      4'd6:    c_row = c_q[3];
      4'd7:    c_row = c_q[4];
      4'd8:    c_row = c_q[5];
      default: c_row = 32'd0;
    endcase
  end

  assign base_re = pr_first_q ? {{2{c_row[31]}}, c_row[31:16], 14'd0} : acc_re_q;
  assign base_im = pr_first_q ? {{2{c_row[15]}}, c_row[15:0], 14'd0}  : acc_im_q;
  assign sum_re  = 34'(base_re) + 34'(k1_q) - 34'(k3_q);
  assign sum_im  = 34'(base_im) + 34'(k1_q) + 34'(k2_q);

  always_ff @(posedge clk) begin
    acc_re_q  <= sat32(sum_re);
    acc_im_q  <= sat32(sum_im);
    acc_row_q <= pr_row_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_last_q <= 1'b0;
    end else begin
      acc_last_q <= pr_valid_q && pr_last_q;
    end
  end

  // --------------------------------------------------------------------------
  // Tap write-back
  // --------------------------------------------------------------------------
  function automatic logic [15:0] round_tap(input logic signed [31:0] acc);
    logic signed [18:0] r;
    r = 19'((33'(acc) + 33'sd8192) >>> 14);
    if (r > 19'sd32767) begin
      return 16'h7FFF;
    end else if (r < -19'sd32768) begin
      return 16'h8000;
    end
    return r[15:0];
  endfunction

  assign wb_valid = acc_last_q;
  assign wb_row   = acc_row_q;
  assign wb_tap   = {round_tap(acc_re_q), round_tap(acc_im_q)};

  // --------------------------------------------------------------------------
  // Result of the last carrier
  // --------------------------------------------------------------------------
  logic [1:0] res_wait_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_pending <= 1'b0;
      res_wait_q  <= 2'd0;
      res_meta    <= 12'd0;
    end else begin
      if (res_take) begin
        res_pending <= 1'b0;
      end
      if (res_wait_q != 2'd0) begin
        res_wait_q <= res_wait_q - 2'd1;
      end
      if (last_issue) begin
        res_pending <= 1'b1;
        res_wait_q  <= 2'd3;
        res_meta    <= meta_q;
      end
    end
  end

  assign res_ready = res_pending && (res_wait_q == 2'd0);

  // A carrier needs at least one pass, because the solver sends P = 0 around
  // the array.
  /* verilator lint_off SYNCASYNCNET */
  load_has_passes: assert property (@(posedge clk) disable iff (!rst_n) load |-> (ld_passes != 4'd0));

  // Operand gate open at every load
  load_offered: assert property (@(posedge clk) disable iff (!rst_n) load |-> offer);
  /* verilator lint_on SYNCASYNCNET */

  always_comb begin
    for (int t = 0; t < 10; t++) begin
      res_taps[32*(9-t) +: 32] = taps_q[0][t];
    end
  end

endmodule
