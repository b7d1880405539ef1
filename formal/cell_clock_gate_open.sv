// ============================================================================
// cell_clock_gate_open.sv
// Clock gate held open, for unit proofs
// ============================================================================

// Every bank behind a unit's own gate keeps its load enable, so an open
// gate leaves the function as it is. The proofs read this model in place of
// the latch cell, whose derived clock they cannot take without clk2fflogic.
module cell_clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic en,
  input  logic test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gclk
);

  assign gclk = clk;

endmodule
