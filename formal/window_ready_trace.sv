// ============================================================================
// window_ready_trace.sv
// Port and window B trace around the testbench
// ============================================================================

`timescale 1ns / 1ps

module window_ready_trace;

  icic_tb bench ();

  // --------------------------------------------------------------------------
  // Files
  // --------------------------------------------------------------------------
  string  trace_dir;
  string  test_name;
  integer port_file;
  integer window_file;

  initial begin
    if (!$value$plusargs("trace_dir=%s", trace_dir))
      trace_dir = ".";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    port_file   = $fopen({trace_dir, "/ports_", test_name, ".txt"}, "w");
    window_file = $fopen({trace_dir, "/window_b_", test_name, ".txt"}, "w");
  end

  // --------------------------------------------------------------------------
  // Block ports, on every change
  // --------------------------------------------------------------------------
  // Sampled at the rising edge of clk_core, with the bench's cycle count.
  logic [52:0] ports;
  logic [52:0] ports_past;

  assign ports = {bench.car_in_ready, bench.car_out_valid, bench.car_out_hdr, bench.car_out_rel,
                  bench.car_out_data, bench.lnk_tx_clk, bench.lnk_tx_frame, bench.lnk_tx_d};

  always @(posedge bench.clk_core) begin
    if (ports !== ports_past)
      $fdisplay(port_file, "%0d %h", bench.cycle, ports);
    ports_past <= ports;
  end

  // --------------------------------------------------------------------------
  // Window B ports
  // --------------------------------------------------------------------------
  // Store writes, progress reports and read acknowledges
  logic [14:0] progress_past;

  always @(posedge bench.clk_core) begin
    if (bench.dut.u_window_b.mem_wen[0] | bench.dut.u_window_b.mem_wen[1])
      $fdisplay(window_file, "%0d write %b %h %h", bench.cycle,
                {bench.dut.u_window_b.mem_wen[1], bench.dut.u_window_b.mem_wen[0]},
                bench.dut.u_window_b.mem_wen[1] ? bench.dut.u_window_b.mem_addr[1] : bench.dut.u_window_b.mem_addr[0],
                bench.dut.u_window_b.mem_din[0]);
    if ({bench.dut.u_window_b.prog_seq, bench.dut.u_window_b.prog_pos} !== progress_past)
      $fdisplay(window_file, "%0d progress %0d %0d", bench.cycle,
                bench.dut.u_window_b.prog_seq, bench.dut.u_window_b.prog_pos);
    progress_past <= {bench.dut.u_window_b.prog_seq, bench.dut.u_window_b.prog_pos};
    if (bench.dut.u_window_b.rd_ack)
      $fdisplay(window_file, "%0d ack %h", bench.cycle, bench.dut.u_window_b.rd_word);
  end

  // --------------------------------------------------------------------------
  // Rules that the proofs take as given
  // --------------------------------------------------------------------------
  // Window B and tracker B run in every cycle in which either has work, and
  // of three carriers taken in a row on branch B all are zero. Pairs of
  // carriers in a row with one not zero are counted too, as the count that
  // the bench must break.
  longint clock_breaks = 0;
  longint pace_breaks  = 0;
  longint pair_breaks  = 0;
  logic   take;
  logic   zero;
  logic [1:0] taken_before = '0;
  logic [1:0] zero_before  = '0;

  assign take = bench.dut.b_valid & bench.dut.b_ready;
  assign zero = (bench.dut.b_data == '0);

  always @(posedge bench.clk_core) begin
    if (bench.dut.rst_core_n === 1'b1) begin
      if ((bench.dut.wake_window_b | bench.dut.wake_tracker_b) === 1'b1
          && (bench.dut.en_window_b & bench.dut.en_tracker_b) !== 1'b1)
        clock_breaks++;
      if (take === 1'b1 && taken_before == 2'b11 && !(zero === 1'b1 && zero_before == 2'b11))
        pace_breaks++;
      if (take === 1'b1 && taken_before[0] && !(zero === 1'b1 && zero_before[0]))
        pair_breaks++;
    end
    taken_before <= {taken_before[0], take === 1'b1};
    zero_before  <= {zero_before[0], zero === 1'b1};
  end

  final
    $display("window ready rules: %0d clock breaks, %0d pace breaks, %0d pair breaks",
             clock_breaks, pace_breaks, pair_breaks);

endmodule
