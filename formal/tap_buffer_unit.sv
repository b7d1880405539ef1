// ============================================================================
// tap_buffer_unit.sv
// CMAC stand-in that checks the pass count of each load
// ============================================================================

// The outputs are left undriven and are made free in every cycle, so the
// solver around it sees any behaviour of a unit.
module cmac (
  input  logic         clk,
  input  logic         rst_n,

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

  always_comb
    if (load)
      a_one_pass: assert (ld_passes == 4'd1);

endmodule
