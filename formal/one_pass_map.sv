// ============================================================================
// one_pass_map.sv
// Pass count of every symbol context, bound check
// ============================================================================

module one_pass_map
  import icic_pkg::*;
#(
  parameter int NUM_MACS = 3,
  parameter int PASS_MAX = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 reg_wr,
  input  logic                 reg_rd,
  input  logic [7:0]           reg_addr,
  input  logic [15:0]          reg_wdata,
  input  logic                 ctx_push,
  input  logic [SEQ_W-1:0]     ctx_push_seq,
  input  logic                 ctx_release,
  input  logic [SEQ_W-1:0]     ctx_release_seq,
  input  logic [4:0]           inc,
  input  logic [3:0]           status,
  input  logic [7:0]           wake
);

  ctx_t [NUM_SLOTS-1:0] ctx_q;
  logic [NUM_SLOTS-1:0] ctx_valid;
  logic [15:0]          reg_rdata;
  logic                 mode_link_en;
  logic [7:0]           enables;

  // The map is elaborated with the block's parameters beforehand, and its
  // slot array arrives flattened.
  cfg_regs u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .ctx_push        (ctx_push),
    .ctx_push_seq    (ctx_push_seq),
    .ctx_release     (ctx_release),
    .ctx_release_seq (ctx_release_seq),
    .ctx_q           (ctx_q),
    .ctx_valid       (ctx_valid),
    .mode_link_en    (mode_link_en),
    .inc_hdr_err     (inc[0]),
    .inc_crc_err     (inc[1]),
    .inc_missed      (inc[2]),
    .inc_link_drop   (inc[3]),
    .inc_read_drop   (inc[4]),
    .hist_a_valid    (status[0]),
    .hist_b_valid    (status[1]),
    .rx_flush        (status[2]),
    .tx_running      (status[3]),
    .wake_solver     (wake[0]),
    .wake_eq         (wake[1]),
    .wake_window_a   (wake[2]),
    .wake_window_b   (wake[3]),
    .wake_tracker_a  (wake[4]),
    .wake_tracker_b  (wake[5]),
    .wake_tx         (wake[6]),
    .wake_rx         (wake[7]),
    .en_solver       (enables[0]),
    .en_eq           (enables[1]),
    .en_window_a     (enables[2]),
    .en_window_b     (enables[3]),
    .en_tracker_a    (enables[4]),
    .en_tracker_b    (enables[5]),
    .en_tx           (enables[6]),
    .en_rx           (enables[7])
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb if (!started) assume (!rst_n);

  // Every slot, valid or not, in every cycle
  logic [NUM_SLOTS-1:0] slot_ok;

  always_comb begin
    for (int i = 0; i < NUM_SLOTS; i++) begin
      slot_ok[i] = (32'(ctx_q[i].passes) <= PASS_MAX);
    end
  end

  always_comb a_slot_passes: assert (&slot_ok);

endmodule
