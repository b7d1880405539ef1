// ============================================================================
// window_clamp_miter.sv
// Window filter against its clamp mutant
// ============================================================================

module window_clamp_miter (
  input  logic               clk,
  input  logic [1:0]         sel,
  input  logic signed [13:0] center,
  input  logic signed [13:0] near_lo,
  input  logic signed [13:0] near_hi,
  input  logic signed [13:0] far_lo,
  input  logic signed [13:0] far_hi
);

  // Both copies
  logic signed [15:0] y_rtl;
  logic signed [15:0] y_mutant;

  window_filter u_rtl (
    .clk     (clk),
    .sel     (sel),
    .center  (center),
    .near_lo (near_lo),
    .near_hi (near_hi),
    .far_lo  (far_lo),
    .far_hi  (far_hi),
    .y       (y_rtl)
  );

  window_filter_mutant u_mutant (
    .clk     (clk),
    .sel     (sel),
    .center  (center),
    .near_lo (near_lo),
    .near_hi (near_hi),
    .far_lo  (far_lo),
    .far_hi  (far_hi),
    .y       (y_mutant)
  );

  // Settling count
  // The filter has no reset, so each copy starts from any state of its own.
  // Its three register stages are filled from the ports after three edges.
  logic [1:0] ticks = 2'd0;

  always_ff @(posedge clk)
    if (ticks != 2'd3)
      ticks <= ticks + 2'd1;

  always_comb
    if (ticks == 2'd3)
      a_same_output: assert (y_rtl == y_mutant);

endmodule
