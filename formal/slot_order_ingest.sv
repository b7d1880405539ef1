// ============================================================================
// slot_order_ingest.sv
// Branch A carriers follow their context push
// ============================================================================

module slot_order_ingest
  import icic_pkg::*;
#(
  parameter int OFFSET = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [31:0]              car_in_data,
  input  logic                     car_in_valid,
  input  logic [15:0]              reg_rdata,
  input  logic [NUM_SLOTS*CTX_W-1:0] ctx_q,
  input  logic [NUM_SLOTS-1:0]     ctx_valid,
  input  logic [SEQ_W-1:0]         eq_seq,
  input  logic [12:0]              eq_pos,
  input  logic                     a_ready,
  input  logic                     t_ready
);

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------
  // Every input is free, the contexts and their valid flags included.
  logic             ctx_push;
  logic [SEQ_W-1:0] ctx_push_seq;
  logic             a_valid;
  logic [SEQ_W-1:0] a_seq;

  ingest u_ingest (
    .clk            (clk),
    .rst_n          (rst_n),
    .car_in_data    (car_in_data),
    .car_in_valid   (car_in_valid),
    .car_in_ready   (),
    .reg_wr         (),
    .reg_rd         (),
    .reg_addr       (),
    .reg_wdata      (),
    .reg_rdata      (reg_rdata),
    .ctx_push       (ctx_push),
    .ctx_push_seq   (ctx_push_seq),
    .ctx_q          (ctx_q),
    .ctx_valid      (ctx_valid),
    .inc_hdr_err    (),
    .eq_seq         (eq_seq),
    .eq_pos         (eq_pos),
    .a_valid        (a_valid),
    .a_ready        (a_ready),
    .a_data         (),
    .a_pos          (),
    .a_seq          (a_seq),
    .t_valid        (),
    .t_ready        (t_ready),
    .t_word         (),
    .t_last         (),
    .rd_push        (),
    .rd_push_tagged (),
    .rd_push_seq    (),
    .rd_push_addr   (),
    .rd_push_data   ()
  );

  // --------------------------------------------------------------------------
  // Slots written since reset
  // --------------------------------------------------------------------------
  // The register map writes a slot exactly on this parser's push.
  logic [NUM_SLOTS-1:0] written;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      written <= '0;
    else if (ctx_push)
      written[ctx_push_seq] <= 1'b1;

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  // OFFSET = 1 claims the next slot instead, which must fail.
  always_comb
    a_carrier_after_push: assert (!a_valid || written[a_seq + SEQ_W'(OFFSET)]);

endmodule
