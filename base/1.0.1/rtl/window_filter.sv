// ============================================================================
// window_filter.sv
// Five-tap cosine-sum window, one part
// ============================================================================

module window_filter (
  input  logic               clk,
  input  logic [1:0]         sel,
  input  logic signed [13:0] center,
  input  logic signed [13:0] near_lo,
  input  logic signed [13:0] near_hi,
  input  logic signed [13:0] far_lo,
  input  logic signed [13:0] far_hi,
  output logic signed [15:0] y
);

  // --------------------------------------------------------------------------
  // Neighbour sums
  // --------------------------------------------------------------------------
  logic [1:0]         sel_a;
  logic signed [13:0] center_a;
  logic signed [14:0] near_a;
  logic signed [14:0] far_a;

  always_ff @(posedge clk) begin
    sel_a    <= sel;
    center_a <= center;
    near_a   <= 15'(near_lo) + 15'(near_hi);
    far_a    <= 15'(far_lo) + 15'(far_hi);
  end

  // --------------------------------------------------------------------------
  // Coefficient terms
  // --------------------------------------------------------------------------
  // Every window but the rectangle takes 8192*X[k] - 4096*(X[k-1] + X[k+1]),
  // and the rectangle takes 16384*X[k]. The rest is a short shift-and-add
  // sum for two windows:
  //   Hamming   8847 = 8192 + 655    -3768 = -4096 + 328
  //   Blackman  6881 = 8192 - 1311   655 on X[k-2] + X[k+2]
  logic signed [25:0] center_wide;
  logic signed [25:0] near_wide;
  logic signed [25:0] far_wide;
  logic signed [25:0] rest_hamming;
  logic signed [25:0] rest_blackman;
  logic [1:0]         sel_b;
  logic signed [13:0] center_b;
  logic signed [14:0] near_b;
  logic signed [25:0] rest_b;

  assign center_wide = 26'(center_a);
  assign near_wide   = 26'(near_a);
  assign far_wide    = 26'(far_a);

  assign rest_hamming  = (center_wide <<< 9) + (center_wide <<< 7) + (center_wide <<< 4) - center_wide
                       + (near_wide <<< 8) + (near_wide <<< 6) + (near_wide <<< 3);
  assign rest_blackman = (far_wide <<< 9) + (far_wide <<< 7) + (far_wide <<< 4) - far_wide
                       - (center_wide <<< 10) - (center_wide <<< 8) - (center_wide <<< 5) + center_wide;

  always_ff @(posedge clk) begin
    sel_b    <= sel_a;
    center_b <= center_a;
    near_b   <= near_a;
    case (sel_a)
      2'd1:    rest_b <= rest_hamming;
      2'd3:    rest_b <= rest_blackman;
      default: rest_b <= '0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Sum, round by 12 bits, saturate
  // --------------------------------------------------------------------------
  logic signed [28:0] center_term;
  logic signed [28:0] near_term;
  logic signed [16:0] rounded;
  logic signed [15:0] y_next;

  assign center_term = (sel_b == 2'd0) ? (29'(center_b) <<< 14) : (29'(center_b) <<< 13);
  assign near_term   = (sel_b == 2'd0) ? 29'sd0 : -(29'(near_b) <<< 12);
  assign rounded     = 17'((center_term + near_term + 29'(rest_b) + 29'sd2048) >>> 12);

  always_comb begin
    if (rounded > 17'sd32767)
      y_next = 16'sh7fff;
    else if (rounded < -17'sd32768)
      y_next = 16'sh8000;
    else
      y_next = rounded[15:0];
  end

  always_ff @(posedge clk)
    y <= y_next;

endmodule
