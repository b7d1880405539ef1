// ============================================================================
// kit_cells.sv
// Kit cell models for project runs, not sign-off
// ============================================================================

// One file holds every modelled cell, each under the kit's own cell name.
/* verilator lint_off DECLFILENAME */

// integrated clock gate
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_q;

  // transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule

// two-input multiplexer
module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

/* verilator lint_on DECLFILENAME */
