// ============================================================================
// enable_duty_tb.sv
// Load enable and bank gate counts around the testbench
// ============================================================================

`timescale 1ns / 1ps

module enable_duty_tb;

  localparam int UNITS = 3;

  icic_tb bench ();

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // Loads count at edges of the unit clock, where they act. Gate counts are
  // the edges of the gated clock.
  longint cycles;
  longint solver_edges;
  longint tracker_edges [2];

  longint operand_loads [UNITS];
  longint operand_edges [UNITS];
  longint tap_loads     [UNITS];
  longint tap_edges     [UNITS];
  longint tap_w_loads;
  longint tap_w_edges;
  longint fetch_a_loads;
  longint fetch_a_edges;
  longint fetch_b_loads;
  longint fetch_b_edges;
  longint history_loads;
  longint history_edges;
  longint st1_loads     [2];
  longint st1_edges     [2];
  longint hold_loads    [2];
  longint hold_edges    [2];
  longint late_loads    [2];
  longint late_edges    [2];

  initial begin
    cycles         = 0;
    solver_edges   = 0;
    tracker_edges  = '{default: 0};
    operand_loads  = '{default: 0};
    operand_edges  = '{default: 0};
    tap_loads      = '{default: 0};
    tap_edges      = '{default: 0};
    tap_w_loads    = 0;
    tap_w_edges    = 0;
    fetch_a_loads  = 0;
    fetch_a_edges  = 0;
    fetch_b_loads  = 0;
    fetch_b_edges  = 0;
    history_loads  = 0;
    history_edges  = 0;
    st1_loads      = '{default: 0};
    st1_edges      = '{default: 0};
    hold_loads     = '{default: 0};
    hold_edges     = '{default: 0};
    late_loads     = '{default: 0};
    late_edges     = '{default: 0};
  end

  always @(posedge bench.clk_core) begin
    cycles++;
  end

  // --------------------------------------------------------------------------
  // Solver and CMAC units
  // --------------------------------------------------------------------------
  always @(posedge bench.dut.clk_solver) begin
    solver_edges++;
    if ((bench.dut.u_solver.handoff || bench.dut.u_solver.direct_take) === 1'b1) begin
      tap_w_loads++;
    end
    if (bench.dut.u_solver.fetch_a === 1'b1) begin
      fetch_a_loads++;
    end
    if (bench.dut.u_solver.fetch_b === 1'b1) begin
      fetch_b_loads++;
    end
    if (bench.dut.u_solver.u_setup.shift_now === 1'b1) begin
      history_loads++;
    end
  end

  always @(posedge bench.dut.u_solver.clk_tap_w) begin
    tap_w_edges++;
  end

  always @(posedge bench.dut.u_solver.clk_fetch_a) begin
    fetch_a_edges++;
  end

  always @(posedge bench.dut.u_solver.clk_fetch_b) begin
    fetch_b_edges++;
  end

  always @(posedge bench.dut.u_solver.u_setup.clk_history) begin
    history_edges++;
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_units
    always @(posedge bench.dut.clk_solver) begin
      if (bench.dut.u_solver.u_cmac[u].load === 1'b1) begin
        operand_loads[u]++;
      end
      if (bench.dut.u_solver.u_cmac[u].wb_valid === 1'b1) begin
        tap_loads[u]++;
      end
    end

    always @(posedge bench.dut.u_solver.u_cmac[u].clk_operands) begin
      operand_edges[u]++;
    end

    always @(posedge bench.dut.u_solver.u_cmac[u].clk_taps) begin
      tap_edges[u]++;
    end
  end

  // --------------------------------------------------------------------------
  // Trackers
  // --------------------------------------------------------------------------
  always @(posedge bench.dut.clk_tracker_a) begin
    tracker_edges[0]++;
    if (bench.dut.u_tracker_a.take === 1'b1) begin
      st1_loads[0]++;
    end
    if (bench.dut.u_tracker_a.hold_load === 1'b1) begin
      hold_loads[0]++;
    end
    if (bench.dut.u_tracker_a.defer === 1'b1) begin
      late_loads[0]++;
    end
  end

  always @(posedge bench.dut.clk_tracker_b) begin
    tracker_edges[1]++;
    if (bench.dut.u_tracker_b.take === 1'b1) begin
      st1_loads[1]++;
    end
    if (bench.dut.u_tracker_b.hold_load === 1'b1) begin
      hold_loads[1]++;
    end
    if (bench.dut.u_tracker_b.defer === 1'b1) begin
      late_loads[1]++;
    end
  end

  always @(posedge bench.dut.u_tracker_a.clk_st1) begin
    st1_edges[0]++;
  end

  always @(posedge bench.dut.u_tracker_b.clk_st1) begin
    st1_edges[1]++;
  end

  always @(posedge bench.dut.u_tracker_a.clk_hold) begin
    hold_edges[0]++;
  end

  always @(posedge bench.dut.u_tracker_b.clk_hold) begin
    hold_edges[1]++;
  end

  always @(posedge bench.dut.u_tracker_a.clk_late) begin
    late_edges[0]++;
  end

  always @(posedge bench.dut.u_tracker_b.clk_late) begin
    late_edges[1]++;
  end

  // --------------------------------------------------------------------------
  // Totals
  // --------------------------------------------------------------------------
  // One line per bank: gates, loads and gated edges summed over its gates
  function automatic void report(string bank, int gates, longint loads, longint edges);
    $display("DUTY %s gates %0d loads %0d edges %0d", bank, gates, loads, edges);
  endfunction

  final begin
    longint loads;
    longint edges;

    $display("DUTY cycles %0d solver %0d tracker_a %0d tracker_b %0d",
             cycles, solver_edges, tracker_edges[0], tracker_edges[1]);

    loads = 0;
    edges = 0;
    for (int u = 0; u < UNITS; u++) begin
      loads += operand_loads[u];
      edges += operand_edges[u];
    end
    report("operands", UNITS, loads, edges);

    loads = 0;
    edges = 0;
    for (int u = 0; u < UNITS; u++) begin
      loads += tap_loads[u];
      edges += tap_edges[u];
    end
    report("taps", UNITS, loads, edges);

    report("tap_w", 1, tap_w_loads, tap_w_edges);
    report("fetch_a", 1, fetch_a_loads, fetch_a_edges);
    report("fetch_b", 1, fetch_b_loads, fetch_b_edges);
    report("history", 1, history_loads, history_edges);
    report("st1", 2, st1_loads[0] + st1_loads[1], st1_edges[0] + st1_edges[1]);
    report("hold", 2, hold_loads[0] + hold_loads[1], hold_edges[0] + hold_edges[1]);
    report("late", 2, late_loads[0] + late_loads[1], late_edges[0] + late_edges[1]);
  end

endmodule
