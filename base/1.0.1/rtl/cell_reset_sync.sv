// ============================================================================
// cell_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module cell_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] sync_q;

  // asserted asynchronously, released on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Pass the reset pin in test mode, so that shifting through sync_q never
  // resets the domain. A kit multiplexer is placed because a mux built of
  // gates in front of the clears could glitch.
  sg13g2_mux2_1 u_mux (
    .A0 (sync_q[1]),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
