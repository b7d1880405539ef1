// ============================================================================
// solver_recip.sv
// MRC reciprocal of the normalized denominator
// ============================================================================

module solver_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [32:0] den,
  output logic [15:0] recip,
  output logic [5:0]  length,
  output logic        zero
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE
  } state_t;

  state_t      state_q;
  logic [32:0] den_q;
  logic [5:0]  len_q;
  logic [15:0] d16_q;
  logic [16:0] rem_q;
  logic [16:0] quot_q;
  logic [3:0]  step_q;

  // Bit length of the denominator
  logic [5:0]  len;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] norm;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    len = 6'd0;
    for (int i = 0; i < 33; i++) begin
      if (den_q[i]) begin
        len = 6'(i + 1);
      end
    end
    norm = {1'b0, den_q} << (6'd34 - len);
  end

  // Two restoring steps a cycle
  // A remainder kept below the divisor fits 16 bits.
  logic [15:0] rem_1;
  logic        bit_1;
  logic [16:0] shifted_1;
  logic [15:0] rem_2;
  logic        bit_2;

  always_comb begin
    bit_1     = (rem_q >= {1'b0, d16_q});
    rem_1     = bit_1 ? 16'(rem_q - {1'b0, d16_q}) : rem_q[15:0];
    shifted_1 = {rem_1, 1'b0};
    bit_2     = (shifted_1 >= {1'b0, d16_q});
    rem_2     = bit_2 ? 16'(shifted_1 - {1'b0, d16_q}) : shifted_1[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      step_q  <= 4'd0;
      len_q   <= 6'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          len_q   <= len;
          step_q  <= 4'd0;
          state_q <= DIVIDE;
        end
        default: begin
          step_q <= step_q + 4'd1;
          if (step_q == 4'd8) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // The quotient starts at bit 16, where the dividend 2^31 leaves a partial
  // remainder of 2^15.
  always_ff @(posedge clk) begin
    if (start && (state_q == IDLE)) begin
      den_q <= den;
    end
    if (state_q == NORMALIZE) begin
      d16_q  <= norm[33:18];
      rem_q  <= 17'h08000;
      quot_q <= 17'd0;
    end else if (state_q == DIVIDE) begin
      if (step_q == 4'd8) begin
        quot_q <= {quot_q[15:0], bit_1};
      end else begin
        quot_q <= {quot_q[14:0], bit_1, bit_2};
        rem_q  <= {rem_2, 1'b0};
      end
    end
  end

  assign recip = quot_q[16] ? 16'hFFFF : quot_q[15:0];
  assign length = len_q;
  assign zero  = (len_q == 6'd0);

endmodule
