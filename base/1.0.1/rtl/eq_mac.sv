// ============================================================================
// eq_mac.sv
// Complex multiply-accumulate of the equalizer
// ============================================================================

module eq_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic        op_first,
  input  logic        op_last,
  input  logic [31:0] op_tap,
  input  logic [31:0] op_sample,
  output logic        res_valid,
  output logic [31:0] res_data
);

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------
  logic signed [15:0] tap_re;
  logic signed [15:0] tap_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic               a_valid;
  logic               a_first;
  logic               a_last;

  always_ff @(posedge clk) begin
    tap_re  <= op_tap[31:16];
    tap_im  <= op_tap[15:0];
    y_re    <= op_sample[31:16];
    y_im    <= op_sample[15:0];
    a_first <= op_first;
    a_last  <= op_last;
  end

  // --------------------------------------------------------------------------
  // Complex product, exact
  // --------------------------------------------------------------------------
  logic signed [31:0] part_rr;
  logic signed [31:0] part_ii;
  logic signed [31:0] part_ri;
  logic signed [31:0] part_ir;
  logic signed [32:0] prod_re;
  logic signed [32:0] prod_im;
  logic               b_valid;
  logic               b_first;
  logic               b_last;

  assign part_rr = tap_re * y_re;
  assign part_ii = tap_im * y_im;
  assign part_ri = tap_re * y_im;
  assign part_ir = tap_im * y_re;

  always_ff @(posedge clk) begin
    prod_re <= 33'(part_rr) - 33'(part_ii);
    prod_im <= 33'(part_ri) + 33'(part_ir);
    b_first <= a_first;
    b_last  <= a_last;
  end

  // --------------------------------------------------------------------------
  // Accumulate with saturation, one product a cycle
  // --------------------------------------------------------------------------
  function automatic logic signed [31:0] sat32(input logic signed [33:0] value);
    if (value > 34'sh0_7fff_ffff)
      return 32'sh7fff_ffff;
    else if (value < -34'sh0_8000_0000)
      return 32'sh8000_0000;
    else
      return value[31:0];
  endfunction

  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;
  logic signed [31:0] base_re;
  logic signed [31:0] base_im;

  assign base_re = b_first ? 32'sd0 : acc_re;
  assign base_im = b_first ? 32'sd0 : acc_im;

  always_ff @(posedge clk)
    if (b_valid) begin
      acc_re <= sat32(34'(base_re) + 34'(prod_re));
      acc_im <= sat32(34'(base_im) + 34'(prod_im));
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_valid   <= 1'b0;
      b_valid   <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      a_valid   <= op_valid;
      b_valid   <= a_valid;
      res_valid <= b_valid & b_last;
    end

  // --------------------------------------------------------------------------
  // Round by 13 bits and saturate
  // --------------------------------------------------------------------------
  function automatic logic signed [15:0] round13(input logic signed [31:0] value);
    logic signed [19:0] shifted;
    shifted = 20'((33'(value) + 33'sd4096) >>> 13);
    if (shifted > 20'sd32767)
      return 16'sh7fff;
    else if (shifted < -20'sd32768)
      return 16'sh8000;
    else
      return shifted[15:0];
  endfunction

  assign res_data = {round13(acc_re), round13(acc_im)};

endmodule
