// ============================================================================
// tap_buffer_check.sv
// Checks of the CMAC write-back buffer miter
// ============================================================================

module tap_buffer_check #(
  parameter bit ONE_PASS  = 1,
  parameter bit INVARIANT = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [3:0] ld_passes
);

  // --------------------------------------------------------------------------
  // Miter
  // --------------------------------------------------------------------------
  // Elaborated beforehand, with the RTL's own assertion left out. Its other
  // inputs are left open here and made free in every cycle.
  logic [2:0] same;
  logic [2:0] kept;

  tap_buffer_miter u_miter (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (load),
    .ld_passes (ld_passes),
    .same      (same),
    .kept      (kept)
  );

  // --------------------------------------------------------------------------
  // Environment
  // --------------------------------------------------------------------------
  // The solver loads a unit only with a nonzero pass count, which the block's
  // pass maximum limits to one (task solver_loads). ONE_PASS = 0 keeps only
  // the nonzero count.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      m_reset_first: assume (!rst_n);
    if (load)
      m_passes: assume (ONE_PASS ? ld_passes == 4'd1 : ld_passes != 4'd0);
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_comb begin
    a_control: assert (same[0]);
    a_meta:    assert (same[1]);
    a_taps:    assert (same[2]);
  end

  for (genvar k = 0; k < 3; k++) begin : g_kept
    always_comb
      if (INVARIANT)
        a_kept: assert (kept[k]);
  end

endmodule
