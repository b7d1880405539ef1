// ============================================================================
// crc16.sv
// CRC-16 step over one 32-bit link word
// ============================================================================

module crc16 (
  input  logic [15:0] crc_in,
  input  logic [31:0] data,
  output logic [15:0] crc_out
);

  localparam logic [15:0] POLY = 16'h1021;

  // Bit-serial form, bit 31 first, which synthesis flattens into XOR trees
  always_comb begin
    logic [15:0] c;
    logic        feedback;
    c = crc_in;
    for (int i = 31; i >= 0; i--) begin
      feedback = c[15] ^ data[i];
      c = {c[14:0], 1'b0};
      if (feedback) begin
        c = c ^ POLY;
      end
    end
    crc_out = c;
  end

endmodule
