// ============================================================================
// solver_setup.sv
// Per-carrier setup of the pass matrix and offsets
// ============================================================================

module solver_setup
  import icic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         item_valid,
  output logic         item_ready,
  input  logic [31:0]  item_ga,
  input  logic [31:0]  item_sa,
  input  logic [31:0]  item_gb,
  input  logic [31:0]  item_sb,
  input  logic [1:0]   item_win_a,
  input  logic [1:0]   item_win_b,
  input  logic [15:0]  item_noise,
  input  logic [1:0]   item_seq,
  input  logic [3:0]   item_passes,
  input  logic         item_in_range,
  input  logic         item_build,
  input  logic         item_last,
  input  logic         item_local,

  output logic         set_valid,
  input  logic         set_take,
  output logic [129:0] set_diag,
  output logic [231:0] set_e,
  output logic [173:0] set_f,
  output logic [191:0] set_c,
  output logic [63:0]  set_w0,
  output logic [3:0]   set_passes,
  output logic [11:0]  set_meta,

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------
  // A step takes 16 cycles. With item j in it, it forms the coefficients of
  // position j-1 (whose a[+1] needs g of position j), computes the terms of
  // that position into slot 5, and builds the operand set of carrier j-4
  // from slots 0 to 4. At its end the window shifts by one position. The
  // flags of item j (build, last, local) belong to carrier j-3. Each branch
  // has its own terms and step exponent.
  logic        run_q;
  logic [3:0]  cnt_q;
  logic        do_prod_q;
  logic        do_build_q;
  logic        built_q;

  // Item of the step (new), the item before it (prev), and the carrier
  logic        new_build_q;
  logic        new_last_q;
  logic        new_local_q;
  logic        new_in_range_q;
  logic [1:0]  new_seq_q;
  logic [3:0]  new_passes_q;
  logic [15:0] new_noise_q;
  logic [1:0]  new_win_a_q;
  logic [1:0]  new_win_b_q;
  logic        prev_in_range_q;

  logic        car_valid_q;
  logic        car_last_q;
  logic        car_local_q;
  logic [1:0]  car_seq_q;
  logic [3:0]  car_passes_q;
  logic [15:0] car_noise_q;

  logic step_end;
  logic shift_now;
  logic next_build;
  logic can_start;
  logic start;

  assign step_end   = run_q && (cnt_q == 4'd15);
  assign shift_now  = step_end && do_prod_q;
  assign next_build = shift_now ? new_build_q : (car_valid_q && !built_q);
  assign can_start  = !run_q || step_end;
  assign start      = can_start && (item_valid || next_build)
                   && (!next_build || !set_valid || set_take);
  assign item_ready = start && item_valid;
  assign busy       = run_q || set_valid || (car_valid_q && !built_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q           <= 1'b0;
      cnt_q           <= 4'd0;
      do_prod_q       <= 1'b0;
      do_build_q      <= 1'b0;
      built_q         <= 1'b0;
      new_build_q     <= 1'b0;
      new_last_q      <= 1'b0;
      new_local_q     <= 1'b0;
      new_in_range_q  <= 1'b0;
      new_seq_q       <= 2'd0;
      new_passes_q    <= 4'd0;
      new_noise_q     <= 16'd0;
      new_win_a_q     <= 2'd0;
      new_win_b_q     <= 2'd0;
      prev_in_range_q <= 1'b0;
      car_valid_q     <= 1'b0;
      car_last_q      <= 1'b0;
      car_local_q     <= 1'b0;
      car_seq_q       <= 2'd0;
      car_passes_q    <= 4'd0;
      car_noise_q     <= 16'd0;
    end else begin
      if (shift_now) begin
        car_valid_q  <= new_build_q;
        car_last_q   <= new_last_q;
        car_local_q  <= new_local_q;
        car_seq_q    <= new_seq_q;
        car_passes_q <= new_passes_q;
        car_noise_q  <= new_noise_q;
        built_q      <= 1'b0;
      end

      if (start) begin
        run_q      <= 1'b1;
        cnt_q      <= 4'd0;
        do_prod_q  <= item_valid;
        do_build_q <= next_build;
        if (next_build) begin
          built_q <= 1'b1;
        end
      end else if (step_end) begin
        run_q <= 1'b0;
      end else if (run_q) begin
        cnt_q <= cnt_q + 4'd1;
      end

      if (item_ready) begin
        new_build_q     <= item_build;
        new_last_q      <= item_last;
        new_local_q     <= item_local;
        new_in_range_q  <= item_in_range;
        new_seq_q       <= item_seq;
        new_passes_q    <= item_passes;
        new_noise_q     <= item_noise;
        new_win_a_q     <= item_win_a;
        new_win_b_q     <= item_win_b;
        prev_in_range_q <= new_in_range_q;
      end
    end
  end

  logic [23:0] sigma_new;
  logic [23:0] sigma_car;

  assign sigma_new = {new_noise_q, 8'd0};
  assign sigma_car = {car_noise_q, 8'd0};

  // --------------------------------------------------------------------------
  // Position data
  // --------------------------------------------------------------------------
  // Index 0 is position j (or j-1 for the coefficients a), higher indexes
  // are older positions. Complex values are packed {re, im}. The older
  // slots are written on the gated clock of the window and the newest on
  // the unit clock. The arrays are packed, so that no tool takes them for
  // a memory with two write clocks.
  logic [31:0] g_new_a;
  logic [31:0] g_new_b;
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][27:0] q_a;
  logic [1:0][27:0] q_b;
  logic [1:0][31:0] u_a;
  logic [1:0][31:0] u_b;
  logic [2:0][29:0] v_a;
  logic [2:0][29:0] v_b;
  logic [3:0][31:0] gg_a;
  logic [3:0][31:0] gg_b;
  logic [3:0][31:0] sq_a;
  logic [3:0][31:0] sq_b;
  logic [2:0][29:0] am_a;
  logic [2:0][29:0] am_b;
  logic [3:0][31:0] a0_a;
  logic [3:0][31:0] a0_b;
  logic [4:0][29:0] ap_a;
  logic [4:0][29:0] ap_b;

  // Terms of the normal equations, slot 5 the newest position. A slot of
  // these packed arrays reads as unsigned, so the E and F terms are taken
  // with $signed.
  logic [5:0][31:0] dn_a;
  logic [5:0][31:0] dn_b;
  logic [5:0][5:0]  lp_a;
  logic [5:0][5:0]  lp_b;
  logic [5:1][31:0] ea_re;
  logic [5:1][31:0] ea_im;
  logic [5:1][31:0] eb_re;
  logic [5:1][31:0] eb_im;
  logic [5:2][29:0] fa_re;
  logic [5:2][29:0] fa_im;
  logic [5:2][29:0] fb_re;
  logic [5:2][29:0] fb_im;
  /* verilator lint_on MULTIDRIVEN */

  // --------------------------------------------------------------------------
  // Issue schedule of the shared multipliers
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    OP_NONE,
    OP_QU,
    OP_UV,
    OP_GG,
    OP_MRC_A,
    OP_BETA,
    OP_D_A,
    OP_D_B,
    OP_EF_AR,
    OP_EF_AI,
    OP_EF_BR,
    OP_EF_BI,
    OP_C_A,
    OP_C_B
  } op_t;

  op_t issue_op;

  always_comb begin
    issue_op = OP_NONE;
    if (item_ready) begin
      issue_op = OP_QU;
    end else if (run_q) begin
      case (cnt_q)
        4'd0:  issue_op = do_prod_q  ? OP_UV    : OP_NONE;
        4'd1:  issue_op = do_prod_q  ? OP_GG    : OP_NONE;
        4'd2:  issue_op = do_build_q ? OP_MRC_A : OP_NONE;
        4'd3:  issue_op = do_build_q ? OP_BETA  : OP_NONE;
        4'd4:  issue_op = do_prod_q  ? OP_D_A   : OP_NONE;
        4'd5:  issue_op = do_prod_q  ? OP_D_B   : OP_NONE;
        4'd6:  issue_op = do_prod_q  ? OP_EF_AR : OP_NONE;
        4'd7:  issue_op = do_prod_q  ? OP_EF_AI : OP_NONE;
        4'd8:  issue_op = do_prod_q  ? OP_EF_BR : OP_NONE;
        4'd9:  issue_op = do_prod_q  ? OP_EF_BI : OP_NONE;
        4'd10: issue_op = do_build_q ? OP_C_A   : OP_NONE;
        4'd11: issue_op = do_build_q ? OP_C_B   : OP_NONE;
        default: issue_op = OP_NONE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [15:0] re16(input logic [31:0] v);
    return $signed(v[31:16]);
  endfunction

  function automatic logic signed [15:0] im16(input logic [31:0] v);
    return $signed(v[15:0]);
  endfunction

  // Imaginary part of conj(v), limited to 16 bits
  function automatic logic signed [15:0] cim16(input logic [31:0] v);
    return (v[15:0] == 16'h8000) ? 16'sh7FFF : -$signed(v[15:0]);
  endfunction

  function automatic logic signed [15:0] re15(input logic [29:0] v);
    return 16'($signed(v[29:15]));
  endfunction

  function automatic logic signed [15:0] im15(input logic [29:0] v);
    return 16'($signed(v[14:0]));
  endfunction

  // Negated imaginary part of a 15-bit coefficient, which never saturates
  function automatic logic signed [15:0] cim15(input logic [29:0] v);
    return -16'($signed(v[14:0]));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic signed [16:0] unsigned17(input logic [15:0] v);
    return $signed({1'b0, v});
  endfunction

  logic [15:0] recip_cur_q;
  logic [5:0]  len_cur_q;
  logic        zero_cur_q;
  logic [14:0] beta_a_q;
  logic [14:0] beta_b_q;

  logic signed [16:0] mul_a [6];
  logic signed [16:0] mul_b [6];
  logic [31:0]        a0_b_car;
  logic [15:0]        lambda_a;
  logic [15:0]        lambda_b;
  logic [15:0]        c0_a;
  logic [15:0]        c0_b;
  logic signed [15:0] c1_a;
  logic signed [15:0] c1_b;

  assign a0_b_car = car_local_q ? 32'd0 : a0_b[3];
  assign lambda_a = win_lambda(item_win_a);
  assign lambda_b = win_lambda(item_win_b);
  assign c0_a     = 16'(win_c0(item_win_a));
  assign c0_b     = 16'(win_c0(new_win_b_q));
  assign c1_a     = win_c1(new_win_a_q);
  assign c1_b     = win_c1(new_win_b_q);

  // Offset parts p of the carrier: conj(a[k-1,+1]), conj(a[k,0]) and
  // conj(a[k+1,-1]) of a branch, re and im
  logic signed [15:0] p_a [6];
  logic signed [15:0] p_b [6];
  logic [29:0]        ap_b_car;
  logic [29:0]        am_b_car;

  assign ap_b_car = car_local_q ? 30'd0 : ap_b[4];
  assign am_b_car = car_local_q ? 30'd0 : am_b[2];
  assign p_a[0]   = re15(ap_a[4]);
  assign p_a[1]   = cim15(ap_a[4]);
  assign p_a[2]   = re16(a0_a[3]);
  assign p_a[3]   = cim16(a0_a[3]);
  assign p_a[4]   = re15(am_a[2]);
  assign p_a[5]   = cim15(am_a[2]);
  assign p_b[0]   = re15(ap_b_car);
  assign p_b[1]   = cim15(ap_b_car);
  assign p_b[2]   = re16(a0_b_car);
  assign p_b[3]   = cim16(a0_b_car);
  assign p_b[4]   = re15(am_b_car);
  assign p_b[5]   = cim15(am_b_car);

  // Coefficients of the terms, by branch
  logic        sel_a;
  logic        imag;
  logic [29:0] am_0;
  logic [31:0] a0_0;
  logic [29:0] ap_0;
  logic [31:0] a0_1;
  logic [29:0] ap_1;
  logic [29:0] ap_2;

  assign sel_a = (issue_op == OP_D_A) || (issue_op == OP_EF_AR) || (issue_op == OP_EF_AI);
  assign imag  = (issue_op == OP_EF_AI) || (issue_op == OP_EF_BI);
  assign am_0  = sel_a ? am_a[0] : am_b[0];
  assign a0_0  = sel_a ? a0_a[0] : a0_b[0];
  assign ap_0  = sel_a ? ap_a[0] : ap_b[0];
  assign a0_1  = sel_a ? a0_a[1] : a0_b[1];
  assign ap_1  = sel_a ? ap_a[1] : ap_b[1];
  assign ap_2  = sel_a ? ap_a[2] : ap_b[2];

  // A product with conj(x) takes x.re and cim(x), the imaginary part of
  // conj(x). The sums negate cim(x) y.im in the real part.
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      mul_a[i] = 17'sd0;
      mul_b[i] = 17'sd0;
    end
    case (issue_op)
      OP_QU: begin
        mul_a[0] = unsigned17(lambda_a);
        mul_b[0] = 17'(re16(item_sa));
        mul_a[1] = unsigned17(lambda_a);
        mul_b[1] = 17'(im16(item_sa));
        mul_a[2] = unsigned17(lambda_b);
        mul_b[2] = 17'(re16(item_sb));
        mul_a[3] = unsigned17(lambda_b);
        mul_b[3] = 17'(im16(item_sb));
        mul_a[4] = unsigned17(c0_a);
        mul_b[4] = 17'(re16(item_ga));
        mul_a[5] = unsigned17(c0_a);
        mul_b[5] = 17'(im16(item_ga));
      end
      OP_UV: begin
        mul_a[0] = unsigned17(c0_b);
        mul_b[0] = 17'(re16(g_new_b));
        mul_a[1] = unsigned17(c0_b);
        mul_b[1] = 17'(im16(g_new_b));
        mul_a[2] = 17'(c1_a);
        mul_b[2] = 17'(re16(g_new_a));
        mul_a[3] = 17'(c1_a);
        mul_b[3] = 17'(im16(g_new_a));
        mul_a[4] = 17'(c1_b);
        mul_b[4] = 17'(re16(g_new_b));
        mul_a[5] = 17'(c1_b);
        mul_b[5] = 17'(im16(g_new_b));
      end
      OP_GG: begin
        mul_a[0] = 17'(re16(g_new_a));
        mul_b[0] = 17'(re16(g_new_a));
        mul_a[1] = 17'(im16(g_new_a));
        mul_b[1] = 17'(im16(g_new_a));
        mul_a[2] = 17'(re16(g_new_b));
        mul_b[2] = 17'(re16(g_new_b));
        mul_a[3] = 17'(im16(g_new_b));
        mul_b[3] = 17'(im16(g_new_b));
      end
      OP_MRC_A: begin
        mul_a[0] = unsigned17(recip_cur_q);
        mul_b[0] = 17'(re16(a0_a[3]));
        mul_a[1] = unsigned17(recip_cur_q);
        mul_b[1] = 17'(cim16(a0_a[3]));
      end
      OP_BETA: begin
        mul_a[0] = unsigned17(recip_cur_q);
        mul_b[0] = unsigned17(sq_a[3][31:16]);
        mul_a[1] = unsigned17(recip_cur_q);
        mul_b[1] = unsigned17(sq_a[3][15:0]);
        mul_a[2] = unsigned17(recip_cur_q);
        mul_b[2] = car_local_q ? 17'sd0 : unsigned17(sq_b[3][31:16]);
        mul_a[3] = unsigned17(recip_cur_q);
        mul_b[3] = car_local_q ? 17'sd0 : unsigned17(sq_b[3][15:0]);
        mul_a[4] = unsigned17(recip_cur_q);
        mul_b[4] = 17'(re16(a0_b_car));
        mul_a[5] = unsigned17(recip_cur_q);
        mul_b[5] = 17'(cim16(a0_b_car));
      end
      OP_D_A, OP_D_B: begin
        mul_a[0] = 17'(re15(am_0));
        mul_b[0] = 17'(re15(am_0));
        mul_a[1] = 17'(im15(am_0));
        mul_b[1] = 17'(im15(am_0));
        mul_a[2] = 17'(re16(a0_0));
        mul_b[2] = 17'(re16(a0_0));
        mul_a[3] = 17'(im16(a0_0));
        mul_b[3] = 17'(im16(a0_0));
        mul_a[4] = 17'(re15(ap_0));
        mul_b[4] = 17'(re15(ap_0));
        mul_a[5] = 17'(im15(ap_0));
        mul_b[5] = 17'(im15(ap_0));
      end
      OP_EF_AR, OP_EF_AI, OP_EF_BR, OP_EF_BI: begin
        mul_a[0] = 17'(re16(a0_1));
        mul_b[0] = 17'(imag ? im15(am_0) : re15(am_0));
        mul_a[1] = 17'(cim16(a0_1));
        mul_b[1] = 17'(imag ? re15(am_0) : im15(am_0));
        mul_a[2] = 17'(re15(ap_1));
        mul_b[2] = 17'(imag ? im16(a0_0) : re16(a0_0));
        mul_a[3] = 17'(cim15(ap_1));
        mul_b[3] = 17'(imag ? re16(a0_0) : im16(a0_0));
        mul_a[4] = 17'(re15(ap_2));
        mul_b[4] = 17'(imag ? im15(am_0) : re15(am_0));
        mul_a[5] = 17'(cim15(ap_2));
        mul_b[5] = 17'(imag ? re15(am_0) : im15(am_0));
      end
      OP_C_A, OP_C_B: begin
        for (int i = 0; i < 6; i++) begin
          mul_a[i] = 17'((issue_op == OP_C_A) ? p_a[i] : p_b[i]);
          mul_b[i] = $signed({2'b00, (issue_op == OP_C_A) ? beta_a_q : beta_b_q});
        end
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Multiplier pipeline
  // --------------------------------------------------------------------------
  logic signed [16:0] op_a_q [6];
  logic signed [16:0] op_b_q [6];
  op_t                op_kind_q;
  logic signed [33:0] prod_q [6];
  op_t                prod_kind_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      op_a_q[i] <= mul_a[i];
      op_b_q[i] <= mul_b[i];
      prod_q[i] <= op_a_q[i] * op_b_q[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_kind_q   <= OP_NONE;
      prod_kind_q <= OP_NONE;
    end else begin
      op_kind_q   <= issue_op;
      prod_kind_q <= op_kind_q;
    end
  end

  // --------------------------------------------------------------------------
  // Sums of products
  // --------------------------------------------------------------------------
  logic [5:0]         negate;
  logic signed [33:0] term [6];
  logic signed [33:0] pair_01;
  logic signed [33:0] pair_23;
  logic signed [33:0] pair_45;
  logic signed [33:0] sum_4;
  logic signed [33:0] sum_6;

  always_comb begin
    case (prod_kind_q)
      OP_EF_AR, OP_EF_BR: negate = 6'b101010;
      default:            negate = 6'b000000;
    endcase
    for (int i = 0; i < 6; i++) begin
      term[i] = negate[i] ? -prod_q[i] : prod_q[i];
    end
    pair_01 = term[0] + term[1];
    pair_23 = term[2] + term[3];
    pair_45 = term[4] + term[5];
    sum_4   = pair_01 + pair_23;
    sum_6   = sum_4 + pair_45;
  end

  // Products shifted down by 14, where q fits 14 bits, c1 g 15 and c0 g 16
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [13:0] down14_q(input logic signed [33:0] p);
    return p[27:14];
  endfunction

  function automatic logic [14:0] down14_v(input logic signed [33:0] p);
    return p[28:14];
  endfunction

  function automatic logic [15:0] down14_u(input logic signed [33:0] p);
    return p[29:14];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // MRC taps
  // --------------------------------------------------------------------------
  // rnd(conj(a0) * r, L - 10) and the left shift for L <= 10 become one
  // right shift by L + 1 of the product shifted left by 11, with the
  // rounding half added only where L > 10.
  function automatic logic [15:0] mrc_round(input logic signed [33:0] x,
                                            input logic [5:0] len);
    logic signed [45:0] wide;
    logic signed [45:0] res;
    wide = 46'(x) <<< 11;
    if (len > 6'd10) begin
      wide = wide + (46'sd1 <<< len);
    end
    res = wide >>> (len + 6'd1);
    if (res > 46'sd32767) begin
      return 16'h7FFF;
    end else if (res < -46'sd32768) begin
      return 16'h8000;
    end
    return res[15:0];
  endfunction

  logic [31:0] w0_a;
  logic [31:0] w0_b;

  assign w0_a = zero_cur_q ? 32'd0
              : {mrc_round(prod_q[0], len_cur_q), mrc_round(prod_q[1], len_cur_q)};
  assign w0_b = zero_cur_q ? 32'd0
              : {mrc_round(prod_q[4], len_cur_q), mrc_round(prod_q[5], len_cur_q)};

  // --------------------------------------------------------------------------
  // MRC weights beta = min(32767, (|a0|^2 r) >> L) and offsets
  // --------------------------------------------------------------------------
  // |a0|^2 enters the multipliers as two 16-bit halves.
  function automatic logic [14:0] mrc_weight(input logic signed [33:0] high,
                                             input logic signed [33:0] low,
                                             input logic [5:0] len);
    logic [48:0] full;
    logic [48:0] scaled;
    full   = {15'd0, high[33:0]} << 16;
    full   = full + {15'd0, low[33:0]};
    scaled = full >> len;
    return (scaled > 49'd32767) ? 15'h7FFF : scaled[14:0];
  endfunction

  // c = sat16((p * beta) >> (e_eff - 10)), with e_eff - 10 = s + 4
  function automatic logic [15:0] offset(input logic signed [33:0] x,
                                         input logic [4:0] s);
    logic signed [33:0] res;
    res = x >>> (s + 5'd4);
    if (res > 34'sd32767) begin
      return 16'h7FFF;
    end else if (res < -34'sd32768) begin
      return 16'h8000;
    end
    return res[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Bit length of the new position's diagonal sums
  // --------------------------------------------------------------------------
  function automatic logic [5:0] bit_length(input logic [32:0] v);
    logic [5:0] n;
    n = 6'd0;
    for (int i = 0; i < 33; i++) begin
      if (v[i]) begin
        n = 6'(i + 1);
      end
    end
    return n;
  endfunction


  // --------------------------------------------------------------------------
  // Coefficients a of position j-1, zero outside the symbol
  // --------------------------------------------------------------------------
  logic        form_a;
  logic [29:0] am_new_a;
  logic [29:0] am_new_b;
  logic [29:0] ap_new_a;
  logic [29:0] ap_new_b;

  function automatic logic [29:0] add15(input logic [29:0] v, input logic [27:0] q,
                                        input logic subtract);
    logic signed [14:0] re;
    logic signed [14:0] im;
    if (subtract) begin
      re = $signed(v[29:15]) - 15'($signed(q[27:14]));
      im = $signed(v[14:0]) - 15'($signed(q[13:0]));
    end else begin
      re = $signed(v[29:15]) + 15'($signed(q[27:14]));
      im = $signed(v[14:0]) + 15'($signed(q[13:0]));
    end
    return {re, im};
  endfunction

  assign form_a   = run_q && do_prod_q && (cnt_q == 4'd3);
  assign am_new_a = add15(v_a[2], q_a[1], 1'b1);
  assign am_new_b = add15(v_b[2], q_b[1], 1'b1);
  assign ap_new_a = add15(v_a[0], q_a[1], 1'b0);
  assign ap_new_b = add15(v_b[0], q_b[1], 1'b0);

  // --------------------------------------------------------------------------
  // Window registers
  // --------------------------------------------------------------------------
  // Older positions move only at the end of a step, on their own gate. The
  // newest slots are written by the products and stay on the unit clock.
  logic clk_history;

  cell_clock_gate u_bank_cg_history (
    .clk     (clk),
    .en      (shift_now),
    .test_en (test_mode),
    .gclk    (clk_history)
  );

  always_ff @(posedge clk_history) begin
    if (shift_now) begin
      q_a[1]  <= q_a[0];
      q_b[1]  <= q_b[0];
      u_a[1]  <= u_a[0];
      u_b[1]  <= u_b[0];
      for (int i = 1; i < 3; i++) begin
        v_a[i]  <= v_a[i-1];
        v_b[i]  <= v_b[i-1];
        am_a[i] <= am_a[i-1];
        am_b[i] <= am_b[i-1];
      end
      for (int i = 1; i < 4; i++) begin
        sq_a[i] <= sq_a[i-1];
        sq_b[i] <= sq_b[i-1];
        gg_a[i] <= gg_a[i-1];
        gg_b[i] <= gg_b[i-1];
        a0_a[i] <= a0_a[i-1];
        a0_b[i] <= a0_b[i-1];
      end
      for (int i = 1; i < 5; i++) begin
        ap_a[i] <= ap_a[i-1];
        ap_b[i] <= ap_b[i-1];
      end
      for (int i = 1; i < 5; i++) begin
        ea_re[i] <= ea_re[i+1];
        ea_im[i] <= ea_im[i+1];
        eb_re[i] <= eb_re[i+1];
        eb_im[i] <= eb_im[i+1];
      end
      for (int i = 2; i < 5; i++) begin
        fa_re[i] <= fa_re[i+1];
        fa_im[i] <= fa_im[i+1];
        fb_re[i] <= fb_re[i+1];
        fb_im[i] <= fb_im[i+1];
      end
      for (int i = 0; i < 5; i++) begin
        dn_a[i] <= dn_a[i+1];
        dn_b[i] <= dn_b[i+1];
        lp_a[i] <= lp_a[i+1];
        lp_b[i] <= lp_b[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_ready) begin
      g_new_a <= item_ga;
      g_new_b <= item_gb;
    end

    if (form_a) begin
      am_a[0] <= prev_in_range_q ? am_new_a : 30'd0;
      am_b[0] <= prev_in_range_q ? am_new_b : 30'd0;
      a0_a[0] <= prev_in_range_q ? u_a[1] : 32'd0;
      a0_b[0] <= prev_in_range_q ? u_b[1] : 32'd0;
      ap_a[0] <= prev_in_range_q ? ap_new_a : 30'd0;
      ap_b[0] <= prev_in_range_q ? ap_new_b : 30'd0;
    end

    case (prod_kind_q)
      OP_QU: begin
        q_a[0] <= {down14_q(prod_q[1]), -down14_q(prod_q[0])};
        q_b[0] <= {down14_q(prod_q[3]), -down14_q(prod_q[2])};
        u_a[0] <= {down14_u(prod_q[4]), down14_u(prod_q[5])};
      end
      OP_UV: begin
        u_b[0] <= {down14_u(prod_q[0]), down14_u(prod_q[1])};
        v_a[0] <= {down14_v(prod_q[2]), down14_v(prod_q[3])};
        v_b[0] <= {down14_v(prod_q[4]), down14_v(prod_q[5])};
      end
      OP_GG: begin
        gg_a[0] <= 32'(pair_01);
        gg_b[0] <= 32'(pair_23);
      end
      OP_D_A: begin
        dn_a[5] <= 32'(sum_6 + $signed({9'd0, sigma_new}));
        sq_a[0] <= 32'(pair_23);
      end
      OP_D_B: begin
        dn_b[5] <= 32'(sum_6 + $signed({9'd0, sigma_new}));
        sq_b[0] <= 32'(pair_23);
      end
      OP_EF_AR: begin
        ea_re[5] <= 32'(sum_4);
        fa_re[5] <= 30'(pair_45);
      end
      OP_EF_AI: begin
        ea_im[5] <= 32'(sum_4);
        fa_im[5] <= 30'(pair_45);
      end
      OP_EF_BR: begin
        eb_re[5] <= 32'(sum_4);
        fb_re[5] <= 30'(pair_45);
      end
      OP_EF_BI: begin
        eb_im[5] <= 32'(sum_4);
        fb_im[5] <= 30'(pair_45);
      end
      default: begin
      end
    endcase

    if (run_q && do_prod_q && (cnt_q == 4'd8)) begin
      lp_a[5] <= bit_length({1'b0, dn_a[5]});
      lp_b[5] <= bit_length({1'b0, dn_b[5]});
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal and reliability of carrier j-3, one step ahead of its build
  // --------------------------------------------------------------------------
  logic [32:0] den;
  // Only the bits from 2^20 up give the reliability
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] gg_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        recip_start;
  logic [15:0] recip;
  logic [5:0]  recip_length;
  logic        recip_zero;
  logic [7:0]  rel_next_q;
  logic [7:0]  rel_cur_q;

  assign gg_sum      = {1'b0, gg_a[3]} + (new_local_q ? 33'd0 : {1'b0, gg_b[3]});
  assign den         = {1'b0, sq_a[2]} + (new_local_q ? 33'd0 : {1'b0, sq_b[2]})
                     + {9'd0, sigma_new};
  assign recip_start = run_q && do_prod_q && (cnt_q == 4'd0);

  solver_recip u_recip (
    .clk   (clk),
    .rst_n (rst_n),
    .start (recip_start),
    .den   (den),
    .recip  (recip),
    .length (recip_length),
    .zero   (recip_zero)
  );

  always_ff @(posedge clk) begin
    if (recip_start) begin
      rel_next_q <= (gg_sum[32:20] > 13'd255) ? 8'd255 : gg_sum[27:20];
    end
    if (shift_now) begin
      recip_cur_q <= recip;
      len_cur_q   <= recip_length;
      zero_cur_q  <= recip_zero;
      rel_cur_q   <= rel_next_q;
    end
  end

  // --------------------------------------------------------------------------
  // Step exponents of the carrier, s = max(L + 1 - 14, 0) per branch
  // --------------------------------------------------------------------------
  logic [5:0] len_a;
  logic [5:0] len_b;
  logic [4:0] s_a_q;
  logic [4:0] s_b_q;

  always_comb begin
    len_a = 6'd0;
    len_b = 6'd0;
    for (int i = 0; i < 5; i++) begin
      if (lp_a[i] > len_a) begin
        len_a = lp_a[i];
      end
      if (lp_b[i] > len_b) begin
        len_b = lp_b[i];
      end
    end
    if (car_local_q) begin
      len_b = bit_length({9'd0, sigma_car});
    end
  end

  always_ff @(posedge clk) begin
    if (run_q && (cnt_q == 4'd0)) begin
      s_a_q <= (len_a > 6'd13) ? 5'(len_a - 6'd13) : 5'd0;
      s_b_q <= (len_b > 6'd13) ? 5'(len_b - 6'd13) : 5'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Shift lanes
  // --------------------------------------------------------------------------
  // By the bounds of the terms against L, every result fits 14 bits and no
  // entry of T saturates.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [14:0] shift_entry(input logic signed [33:0] v,
                                              input logic [4:0] s);
    logic signed [33:0] r;
    logic [33:0]        mask;
    logic               sticky;
    r      = v >>> s;
    mask   = (34'd1 << s) - 34'd1;
    sticky = |(v & mask);
    return {r[13:0], sticky};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [33:0] lane_in [4];
  logic [14:0]        lane_out [4];
  logic [3:0]         lane_step;
  logic [33:0]        dn_b_car [0:4];
  logic signed [33:0] zero_b;

  assign lane_step = cnt_q;
  assign zero_b    = 34'sd0;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      dn_b_car[i] = car_local_q ? {10'd0, sigma_car} : {2'd0, dn_b[i]};
    end
  end

  // Lane 0: diagonals of A, then of B
  // Lane 1: E.re of A, then of B
  // Lane 2: E.im of A, then of B
  // Lane 3: F.re of A and B, then F.im of A and B
  logic [4:0] lane_s [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_in[l] = 34'sd0;
    end
    for (int i = 0; i < 5; i++) begin
      if (lane_step == 4'(i + 1)) begin
        lane_in[0] = $signed({2'd0, dn_a[i]});
      end
      if (lane_step == 4'(i + 6)) begin
        lane_in[0] = $signed(dn_b_car[i]);
      end
    end
    for (int i = 1; i < 5; i++) begin
      if (lane_step == 4'(i)) begin
        lane_in[1] = 34'($signed(ea_re[i]));
        lane_in[2] = 34'($signed(ea_im[i]));
      end
      if (lane_step == 4'(i + 4)) begin
        lane_in[1] = car_local_q ? zero_b : 34'($signed(eb_re[i]));
        lane_in[2] = car_local_q ? zero_b : 34'($signed(eb_im[i]));
      end
    end
    for (int i = 2; i < 5; i++) begin
      if (lane_step == 4'(i - 1)) begin
        lane_in[3] = 34'($signed(fa_re[i]));
      end
      if (lane_step == 4'(i + 2)) begin
        lane_in[3] = car_local_q ? zero_b : 34'($signed(fb_re[i]));
      end
      if (lane_step == 4'(i + 5)) begin
        lane_in[3] = 34'($signed(fa_im[i]));
      end
      if (lane_step == 4'(i + 8)) begin
        lane_in[3] = car_local_q ? zero_b : 34'($signed(fb_im[i]));
      end
    end
    lane_s[0] = (lane_step >= 4'd6) ? s_b_q : s_a_q;
    lane_s[1] = (lane_step >= 4'd5) ? s_b_q : s_a_q;
    lane_s[2] = (lane_step >= 4'd5) ? s_b_q : s_a_q;
    lane_s[3] = ((lane_step >= 4'd4) && (lane_step <= 4'd6)) || (lane_step >= 4'd10) ? s_b_q : s_a_q;
    for (int l = 0; l < 4; l++) begin
      lane_out[l] = shift_entry(lane_in[l], lane_s[l]);
    end
  end

  // --------------------------------------------------------------------------
  // Operand set register
  // --------------------------------------------------------------------------
  logic lane_write;

  assign lane_write = run_q && do_build_q && (cnt_q >= 4'd1) && (cnt_q <= 4'd12);

  always_ff @(posedge clk) begin
    if (lane_write) begin
      for (int i = 0; i < 10; i++) begin
        if (lane_step == 4'(i + 1)) begin
          set_diag[13*i +: 13] <= lane_out[0][13:1];
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (lane_step == 4'(i + 1)) begin
          set_e[29*i+15 +: 14] <= lane_out[1][14:1];
          set_e[29*i+1 +: 14]  <= lane_out[2][14:1];
          set_e[29*i]          <= lane_out[2][0];
        end
      end
      for (int i = 0; i < 6; i++) begin
        if (lane_step == 4'(i + 1)) begin
          set_f[29*i+15 +: 14] <= lane_out[3][14:1];
        end
        if (lane_step == 4'(i + 7)) begin
          set_f[29*i+1 +: 14] <= lane_out[3][14:1];
          set_f[29*i]         <= lane_out[3][0];
        end
      end
      if (lane_step == 4'd1) begin
        set_passes <= car_passes_q;
        set_meta   <= {car_seq_q, car_local_q, rel_cur_q, car_last_q};
      end
    end

    case (prod_kind_q)
      OP_MRC_A: begin
        set_w0[63:32] <= w0_a;
      end
      OP_BETA: begin
        set_w0[31:0] <= w0_b;
        beta_a_q     <= zero_cur_q ? 15'd0 : mrc_weight(prod_q[0], prod_q[1], len_cur_q);
        beta_b_q     <= zero_cur_q ? 15'd0 : mrc_weight(prod_q[2], prod_q[3], len_cur_q);
      end
      OP_C_A: begin
        for (int i = 0; i < 3; i++) begin
          set_c[32*i+16 +: 16] <= offset(prod_q[2*i], s_a_q);
          set_c[32*i +: 16]    <= offset(prod_q[2*i+1], s_a_q);
        end
      end
      OP_C_B: begin
        for (int i = 0; i < 3; i++) begin
          set_c[32*(i+3)+16 +: 16] <= offset(prod_q[2*i], s_b_q);
          set_c[32*(i+3) +: 16]    <= offset(prod_q[2*i+1], s_b_q);
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else if (prod_kind_q == OP_C_B) begin
      set_valid <= 1'b1;
    end else if (set_take) begin
      set_valid <= 1'b0;
    end
  end

endmodule
