// ============================================================================
// reply_pick_check.sv
// Checks of the reply pick miter
// ============================================================================

module reply_pick_check #(
  parameter bit INVARIANT = 1
) (
  input  logic clk,
  input  logic rst_n
);

  // --------------------------------------------------------------------------
  // Miter
  // --------------------------------------------------------------------------
  // Elaborated beforehand, with the RTL's own assertions left out. Its other
  // inputs are left open here and made free in every cycle.
  logic [4:0] same;
  logic [9:0] kept;

  reply_pick_miter u_miter (
    .clk   (clk),
    .rst_n (rst_n),
    .same  (same),
    .kept  (kept)
  );

  // --------------------------------------------------------------------------
  // Reset first
  // --------------------------------------------------------------------------
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      m_reset_first: assume (!rst_n);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The failing tasks compare the outputs alone, so that what they find is a
  // difference at the ports.
  always_comb begin
    a_release:   assert (same[0]);
    a_read_drop: assert (same[1]);
    a_handshake: assert (same[2]);
    a_out_valid: assert (same[3]);
    a_out_word:  assert (same[4]);
  end

  for (genvar k = 0; k < 10; k++) begin : g_kept
    always_comb
      if (INVARIANT)
        a_kept: assert (kept[k]);
  end

endmodule
