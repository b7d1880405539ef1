// ============================================================================
// reset_check_tb.sv
// Four-state check of the control outputs through reset
// ============================================================================

`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CORE_PERIOD  = 9.259;
  localparam real LINK_PERIOD  = 37.037;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 64;
  localparam int  OUTPUTS      = 6;

  // The transmitter stops its divider and forwarded clock through a
  // six-cycle synchronous sequence, so the outputs are judged from the
  // eighth clk_core edge of reset on.
  localparam int  ACTED_CYCLES = 8;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic        clk_core;
  logic        rst_n;
  logic        lnk_rx_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [31:0] car_in_data;
  logic        car_in_valid;
  logic        car_in_ready;
  logic [31:0] car_out_data;
  logic [7:0]  car_out_rel;
  logic        car_out_hdr;
  logic        car_out_valid;
  logic        car_out_ready;
  logic        lnk_rx_clk;
  logic [7:0]  lnk_rx_d;
  logic        lnk_rx_frame;
  logic        lnk_tx_clk;
  logic [7:0]  lnk_tx_d;
  logic        lnk_tx_frame;

  icic dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .lnk_rx_rst_n  (lnk_rx_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .car_in_data   (car_in_data),
    .car_in_valid  (car_in_valid),
    .car_in_ready  (car_in_ready),
    .car_out_data  (car_out_data),
    .car_out_rel   (car_out_rel),
    .car_out_hdr   (car_out_hdr),
    .car_out_valid (car_out_valid),
    .car_out_ready (car_out_ready),
    .lnk_rx_clk    (lnk_rx_clk),
    .lnk_rx_d      (lnk_rx_d),
    .lnk_rx_frame  (lnk_rx_frame),
    .lnk_tx_clk    (lnk_tx_clk),
    .lnk_tx_d      (lnk_tx_d),
    .lnk_tx_frame  (lnk_tx_frame)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    lnk_rx_clk = 1'b0;
    forever #(LINK_PERIOD / 2.0) lnk_rx_clk = ~lnk_rx_clk;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  int cycle;
  int unknown_cycles [OUTPUTS];
  int first_known    [OUTPUTS];
  int reset_errors;

  string names [OUTPUTS] = '{"car_in_ready", "car_out_valid", "car_out_hdr",
                             "lnk_tx_clk", "lnk_tx_frame", "scan_out"};

  initial begin
    cycle        = 0;
    reset_errors = 0;
    foreach (first_known[i]) begin
      first_known[i]    = -1;
      unknown_cycles[i] = 0;
    end

    // Inputs start unknown and settle 1 ns in, so that the resets fall
    // after every process has started.
    #1.0;
    rst_n         = 1'b0;
    lnk_rx_rst_n  = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    car_in_data   = '0;
    car_in_valid  = 1'b0;
    car_out_ready = 1'b1;
    lnk_rx_d      = '0;
    lnk_rx_frame  = 1'b0;

    // Released on a falling edge, away from the registers' edge
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n        = 1'b1;
    lnk_rx_rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk_core);
    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Checks, between clock edges
  // --------------------------------------------------------------------------
  logic [OUTPUTS-1:0] unknown;

  always_comb begin
    unknown[0] = $isunknown(car_in_ready);
    unknown[1] = $isunknown(car_out_valid);
    unknown[2] = $isunknown(car_out_hdr);
    unknown[3] = $isunknown(lnk_tx_clk);
    unknown[4] = $isunknown(lnk_tx_frame);
    unknown[5] = $isunknown(scan_out);
  end

  always @(negedge clk_core) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!unknown[i] && first_known[i] < 0) begin
        first_known[i] = cycle;
      end
      if (unknown[i] && cycle >= ACTED_CYCLES) begin
        unknown_cycles[i]++;
      end
    end

    // A port must not offer a transfer while its logic is in reset
    if (!rst_n && cycle >= ACTED_CYCLES && (car_in_ready !== 1'b0 || car_out_valid !== 1'b0)) begin
      reset_errors++;
    end
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  task automatic report();
    int failed;
    failed = 0;
    $display("reset check: rst_n low for %0d cycles, judged from cycle %0d to %0d",
             RESET_CYCLES, ACTED_CYCLES, RESET_CYCLES + RUN_CYCLES);
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("output %s first known at cycle %0d, unknown in %0d judged cycles",
               names[i], first_known[i], unknown_cycles[i]);
      if (unknown_cycles[i] != 0 || first_known[i] < 0) begin
        failed++;
      end
    end
    $display("ready or valid high in reset: %0d cycles", reset_errors);
    if (failed != 0 || reset_errors != 0) begin
      $error("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
  endtask

endmodule
