// ============================================================================
// icic_tb.sv
// Self-checking top-level testbench of the canceller
// ============================================================================

`timescale 1ns / 1ps

module icic_tb;

  localparam int ENTRIES    = 16384;
  localparam int MAX_ERRORS = 8;
  localparam int MAX_MEASURED = 16;
  localparam int STALL_LIMIT  = 40000;

  // car_in entries: [63:60] op, [59:52] flags, [51:32] argument, [31:0] word
  localparam logic [3:0] IN_WORD     = 4'h0;
  localparam logic [3:0] IN_RESET    = 4'h1;
  localparam logic [3:0] IN_WAIT_OUT = 4'h2;
  localparam logic [3:0] IN_READY    = 4'h3;
  localparam logic [3:0] IN_FILL     = 4'h4;
  localparam logic [3:0] IN_TRAILER  = 4'h5;
  localparam logic [3:0] IN_END      = 4'hF;

  // car_out entries: [63:60] kind, [59:52] flags, [47:40] rel, [32] hdr, [31:0] data
  localparam logic [3:0] OUT_WORD    = 4'h0;
  localparam logic [3:0] OUT_SEGMENT = 4'h3;
  localparam logic [3:0] OUT_END     = 4'hF;
  localparam int FLAG_ALT   = 0;
  localparam int FLAG_MASK  = 1;
  localparam int FLAG_FIRST = 2;
  localparam int FLAG_LAST  = 3;

  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_NEVER  = 2'd1;
  localparam logic [1:0] READY_RANDOM = 2'd2;

  // --------------------------------------------------------------------------
  // Ports of the design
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
  // Bench state
  // --------------------------------------------------------------------------
  string       test_name;
  real         period_ns;
  logic        started;
  event        sample;
  logic        released;
  logic        reset_acted;
  logic        reset_clocked;
  longint      cycle;
  int          core_resets;
  longint      release_time;

  logic [63:0] in_mem  [ENTRIES];
  logic [63:0] out_mem [ENTRIES];
  int          in_count;
  int          out_count;
  longint      watchdog;
  logic        figures;

  int          in_index;
  int          accepted;
  logic        car_in_done;
  logic [1:0]  ready_policy;
  int          ready_percent;
  logic [31:0] idle_data;
  int          fill_carriers;
  logic        fill_timed;
  int          fill_low;
  longint      fill_end;
  longint      fill_rise;

  int          out_index;
  int          out_segment;
  int          out_segment_words;
  int          out_words;
  logic        out_done;
  logic        switched;
  logic        held;
  logic [40:0] held_word;
  longint      last_activity;

  int          errors;
  int          partner_errors;
  int          monitor_errors;
  logic        partner_done;
  int          partner_position;
  logic        monitor_done;
  int          monitor_words;
  int          monitor_expected;

  longint      input_first  [MAX_MEASURED];
  longint      output_first [MAX_MEASURED];
  longint      output_last  [MAX_MEASURED];
  int          inputs_marked;
  int          firsts_marked;
  int          lasts_marked;

  // --------------------------------------------------------------------------
  // Partner die and transmit lane checker
  // --------------------------------------------------------------------------
  link_partner u_partner (
    .clk_core     (clk_core),
    .test_mode    (test_mode),
    .released     (released),
    .cycle        (cycle),
    .accepted     (accepted),
    .lnk_rx_clk   (lnk_rx_clk),
    .lnk_rx_d     (lnk_rx_d),
    .lnk_rx_frame (lnk_rx_frame),
    .lnk_rx_rst_n (lnk_rx_rst_n),
    .done         (partner_done),
    .position     (partner_position),
    .errors       (partner_errors)
  );

  link_monitor u_monitor (
    .clk_core     (clk_core),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .reset_acted  (reset_acted),
    .core_resets  (core_resets),
    .lnk_tx_clk   (lnk_tx_clk),
    .lnk_tx_d     (lnk_tx_d),
    .lnk_tx_frame (lnk_tx_frame),
    .done         (monitor_done),
    .words        (monitor_words),
    .expected     (monitor_expected),
    .errors       (monitor_errors)
  );

  // --------------------------------------------------------------------------
  // Settings and stimulus files
  // --------------------------------------------------------------------------
  initial begin : settings
    started       = 1'b0;
    released      = 1'b0;
    reset_acted   = 1'b0;
    reset_clocked = 1'b0;
    cycle         = 0;
    core_resets   = 0;
    release_time  = 0;
    clk_core      = 1'b0;
    rst_n         = 1'b1;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 16'h0000;
    car_in_valid  = 1'b0;
    car_in_data   = 32'h0000_0000;
    car_out_ready = 1'b0;
    in_index      = 0;
    accepted      = 0;
    car_in_done   = 1'b0;
    ready_policy  = READY_ALWAYS;
    ready_percent = 100;
    idle_data     = 32'h1357_9BDF;
    fill_carriers = 0;
    fill_timed    = 1'b0;
    fill_low      = 0;
    fill_end      = 0;
    fill_rise     = -1;
    out_index     = 1;
    out_segment   = 0;
    out_segment_words = 0;
    out_words     = 0;
    out_done      = 1'b0;
    switched      = 1'b0;
    held          = 1'b0;
    held_word     = '0;
    last_activity = 0;
    errors        = 0;
    inputs_marked = 0;
    firsts_marked = 0;
    lasts_marked  = 0;
    for (int i = 0; i < MAX_MEASURED; i++) begin
      input_first[i]  = 0;
      output_first[i] = 0;
      output_last[i]  = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 9.259;
    end
    $readmemh({"tests/cases/", test_name, "_in.hex"}, in_mem);
    $readmemh({"tests/cases/", test_name, "_out.hex"}, out_mem);
    in_count  = int'(in_mem[0][31:0]);
    out_count = int'(out_mem[0][31:0]);
    watchdog  = longint'(in_mem[0][55:32]) * 256;
    figures   = in_mem[0][56];
    test_mode = in_mem[0][57];
    out_done  = (out_mem[1][63:60] == OUT_END);
    $display("test %s: %0d car_in entries, %0d car_out entries, clk_core %0.3f ns, test_mode %0d",
             test_name, in_count, out_count, period_ns, test_mode);
    if ($isunknown({in_mem[0], out_mem[0]}) || in_count < 1 || in_count > ENTRIES
        || out_count < 1 || out_count > ENTRIES) begin
      $display("no case files for test %s under tests/cases", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    started = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Clock and cycle count
  // --------------------------------------------------------------------------
  initial begin : clock_core
    wait (started);
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Inputs change on the falling edge of clk_core, and outputs are sampled a
  // quarter period before the rising edge, so that no check races the edge.
  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    -> sample;
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("mismatch at cycle %0d: %s", cycle, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Initial reset
  // --------------------------------------------------------------------------
  // rst_n falls at 1 ns, so that asynchronous resets see an edge whatever
  // state the design starts from
  initial begin : first_reset
    wait (started);
    #1.0;
    rst_n = 1'b0;
    repeat (20) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_time = cycle;
    released = 1'b1;
  end

  // Outputs are judged from the first sample after a clk_core edge inside
  // rst_n. A simulator applies an asynchronous reset on its edge, so a flop
  // behind a reset synchronizer that starts low is cleared only by that edge.
  always @(posedge clk_core) begin
    if (!rst_n) begin
      reset_clocked <= 1'b1;
    end
  end

  always @(sample) begin
    if (!rst_n && reset_clocked) begin
      reset_acted = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // car_in driver
  // --------------------------------------------------------------------------
  task automatic offer(input logic [31:0] word);
    car_in_data  = word;
    car_in_valid = 1'b1;
  endtask

  task automatic take_away();
    car_in_valid = 1'b0;
    car_in_data  = idle_data;
  endtask

  // Wait until the word on car_in meets ready, count it, and return on the
  // falling edge after the rising edge that takes it. A word offered at a
  // sample is judged by the ready of that same sample first.
  task automatic await_accept(input logic first_carrier, input logic offered_at_sample);
    if (!(offered_at_sample && car_in_ready === 1'b1)) begin
      forever begin
        @(sample);
        if (car_in_ready === 1'b1) begin
          break;
        end
      end
    end
    accepted++;
    last_activity = cycle;
    if (first_carrier && inputs_marked < MAX_MEASURED) begin
      input_first[inputs_marked] = cycle;
      inputs_marked++;
    end
    @(negedge clk_core);
  endtask

  // Assert rst_n between edges, hold it, and put the next word on car_in in the
  // same instant as the release, so that the first edge after it sees the access.
  task automatic pulse_reset(input int hold, input logic [31:0] next_word);
    #(period_ns * 0.1);
    rst_n = 1'b0;
    take_away();
    core_resets++;
    fill_end = 0;
    fill_rise = -1;
    repeat (hold) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    release_time = cycle;
    offer(next_word);
  endtask

  task automatic wait_outputs(input int count);
    while (out_segment != core_resets || out_segment_words < count) begin
      @(negedge clk_core);
    end
  endtask

  // Each word is first offered at the edge numbered by its schedule, or right
  // after the word before it was taken, whichever is later.
  initial begin : car_in_driver
    logic [63:0] entry;
    longint      due;
    logic        pending;
    logic        at_sample;

    wait (released);
    @(negedge clk_core);
    due = cycle;
    pending = 1'b0;
    at_sample = 1'b0;
    for (in_index = 1; in_index < in_count; in_index++) begin
      entry = in_mem[in_index];
      case (entry[63:60])
        IN_WORD: begin
          due = due + longint'(entry[51:32]);
          if (!pending) begin
            while (cycle + 1 < due) begin
              take_away();
              @(negedge clk_core);
            end
            offer(entry[31:0]);
          end
          pending = 1'b0;
          await_accept(entry[52], at_sample);
          at_sample = 1'b0;
          if (due <= cycle) begin
            due = cycle;
          end
          take_away();

          // A zero fill moves at most one carrier a cycle on branch A, so
          // car_in_ready stays low for at least m - 1 edges after the start.
          // A timed fill runs unhindered, and car_in_ready is low for exactly
          // the cycles that the case gives and high in the next.
          if (fill_carriers > 0) begin
            fill_end = cycle + longint'(fill_carriers) - 1;
            fill_rise = -1;
            if (fill_timed) begin
              fill_end  = cycle + longint'(fill_low);
              fill_rise = fill_end;
            end
            fill_carriers = 0;
          end
        end
        IN_FILL: begin
          fill_carriers = int'(entry[51:32]);
          fill_timed    = entry[52];
          fill_low      = int'(entry[31:0]);
        end
        IN_TRAILER: begin
          take_away();
          forever begin
            @(sample);
            if (car_out_valid === 1'b1 && car_out_hdr === 1'b1 && car_out_data[31:28] == 4'd2
                && car_out_data[15:0] == entry[15:0]) begin
              break;
            end
          end
          offer(in_mem[in_index + 1][31:0]);
          pending = 1'b1;
          at_sample = 1'b1;
          due = cycle;
        end
        IN_RESET: begin
          pulse_reset(int'(entry[51:32]), in_mem[in_index + 1][31:0]);
          pending = 1'b1;
          due = cycle;
        end
        IN_WAIT_OUT: begin
          take_away();
          wait_outputs(int'(entry[31:0]));
          due = cycle;
        end
        IN_READY: begin
          ready_policy  = entry[1:0];
          ready_percent = int'(entry[51:32]);
        end
        IN_END: begin
          take_away();
        end
        default: begin
          fail($sformatf("car_in entry %0d has no known operation", in_index));
        end
      endcase
    end
    take_away();
    car_in_done = 1'b1;
  end

  // Junk on the idle data lines, so that a word taken without valid shows
  always @(negedge clk_core) begin
    idle_data = {idle_data[30:0], idle_data[31] ^ idle_data[21] ^ idle_data[1] ^ idle_data[0]};
    if (!car_in_valid) begin
      car_in_data = idle_data;
    end
  end

  // --------------------------------------------------------------------------
  // car_out_ready
  // --------------------------------------------------------------------------
  always @(negedge clk_core) begin
    case (ready_policy)
      READY_NEVER:  car_out_ready = 1'b0;
      READY_RANDOM: car_out_ready = ($urandom_range(99) < ready_percent);
      default:      car_out_ready = 1'b1;
    endcase
  end

  // --------------------------------------------------------------------------
  // car_out checker
  // --------------------------------------------------------------------------
  function automatic string describe(input logic hdr, input logic [31:0] data, input logic [7:0] rel);
    return $sformatf("hdr %0d data %08h rel %02h", hdr, data, rel);
  endfunction

  // Skip the words of a segment that a reset cut short
  task automatic next_segment();
    while (out_index < out_count && out_mem[out_index][63:60] != OUT_SEGMENT
           && out_mem[out_index][63:60] != OUT_END) begin
      out_index++;
    end
    if (out_index < out_count && out_mem[out_index][63:60] == OUT_SEGMENT) begin
      out_index++;
    end
    out_segment++;
    out_segment_words = 0;
    switched = 1'b0;
  endtask

  task automatic check_output();
    logic [63:0] entry;
    logic [63:0] second;
    logic [31:0] mask;
    logic [7:0]  rel_mask;
    logic        primary;
    logic        alternative;
    logic [7:0]  flags;

    entry = out_mem[out_index];
    if (out_index >= out_count || entry[63:60] != OUT_WORD) begin
      fail($sformatf("unexpected car_out word %s", describe(car_out_hdr, car_out_data, car_out_rel)));
      return;
    end
    flags    = entry[59:52];
    second   = out_mem[out_index + 1];
    mask     = flags[FLAG_MASK] ? second[31:0] : 32'hFFFF_FFFF;
    rel_mask = flags[FLAG_MASK] ? second[47:40] : 8'hFF;
    primary  = (car_out_hdr == entry[32]) && ((car_out_data & mask) == (entry[31:0] & mask))
               && ((car_out_rel & rel_mask) == (entry[47:40] & rel_mask));
    alternative = flags[FLAG_ALT] && (car_out_hdr == second[32]) && (car_out_data == second[31:0])
                  && (car_out_rel == second[47:40]);

    // A flushed symbol switches once from the remote-branch result to the local-only one
    if (car_out_hdr && car_out_data[31:28] == 4'd1) begin
      switched = 1'b0;
    end
    if (alternative && !primary) begin
      switched = 1'b1;
    end else if (primary && !alternative && switched && flags[FLAG_ALT]) begin
      fail($sformatf("car_out word %0d went back to the remote-branch result after the give-up", out_index));
    end else if (!primary && !alternative) begin
      fail($sformatf("car_out word %0d: got %s, expected %s", out_index,
                     describe(car_out_hdr, car_out_data, car_out_rel),
                     describe(entry[32], entry[31:0], entry[47:40])));
    end

    if (flags[FLAG_FIRST] && firsts_marked < MAX_MEASURED) begin
      output_first[firsts_marked] = cycle;
      firsts_marked++;
    end
    if (flags[FLAG_LAST] && lasts_marked < MAX_MEASURED) begin
      output_last[lasts_marked] = cycle;
      lasts_marked++;
    end
    out_index += (flags[FLAG_ALT] || flags[FLAG_MASK]) ? 2 : 1;
    out_segment_words++;
    out_words++;
    out_done = (out_mem[out_index][63:60] == OUT_END);
  endtask

  always @(sample) begin
    if (reset_acted) begin
      if (!rst_n && out_segment < core_resets) begin
        next_segment();
      end

      // Reset holds both ports quiet
      if (!rst_n) begin
        if (car_in_ready !== 1'b0) begin
          fail("car_in_ready is not low during rst_n");
        end
        if (car_out_valid !== 1'b0) begin
          fail("car_out_valid is not low during rst_n");
        end
      end else if (cycle < release_time + 2 && car_in_ready !== 1'b0) begin
        fail("car_in_ready rose within two cycles of the rst_n release");
      end else if (cycle < fill_end && car_in_ready !== 1'b0) begin
        fail("car_in_ready is high during a zero fill");
      end else if (cycle == fill_rise && car_in_ready !== 1'b1) begin
        fail("car_in_ready is not high in the cycle after a zero fill");
      end

      if (rst_n) begin
        if ($isunknown(car_in_ready) || $isunknown(car_out_valid)) begin
          fail("car_in_ready or car_out_valid is unknown");
        end else if (car_out_valid && $isunknown({car_out_hdr, car_out_rel, car_out_data})) begin
          fail("car_out word is unknown while valid");
        end

        // A word that waits stays as it is
        if (held && (!car_out_valid || {car_out_hdr, car_out_rel, car_out_data} != held_word)) begin
          fail($sformatf("car_out changed before it was taken: was %s",
                         describe(held_word[40], held_word[31:0], held_word[39:32])));
        end
        held = car_out_valid && !car_out_ready;
        held_word = {car_out_hdr, car_out_rel, car_out_data};

        if (car_out_valid && car_out_ready) begin
          check_output();
          last_activity = cycle;
        end
      end else begin
        held = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of the run
  // --------------------------------------------------------------------------
  function automatic int total_errors();
    return errors + partner_errors + monitor_errors;
  endfunction

  task automatic report_figures();
    longint symbol_cycles;
    longint latency_cycles;
    int     symbols;

    symbol_cycles  = 0;
    latency_cycles = 0;
    symbols = (lasts_marked < inputs_marked) ? lasts_marked : inputs_marked;
    for (int m = 0; m < symbols; m++) begin
      if (output_last[m] - output_first[m] > symbol_cycles) begin
        symbol_cycles = output_last[m] - output_first[m];
      end
      if (output_last[m] - input_first[m] > latency_cycles) begin
        latency_cycles = output_last[m] - input_first[m];
      end
      $display("symbol %0d: first carrier in at %0d, out at %0d, last out at %0d",
               m, input_first[m], output_first[m], output_last[m]);
    end
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE latency_cycles %0d", latency_cycles);
  endtask

  initial begin : finish
    string reason;

    wait (started);
    reason = "";
    forever begin
      @(sample);
      if (car_in_done && partner_done && out_done && monitor_done) begin
        break;
      end
      if (total_errors() >= MAX_ERRORS) begin
        reason = "too many errors";
        break;
      end
      if (cycle > watchdog) begin
        reason = "watchdog";
        break;
      end
      if (cycle > last_activity + STALL_LIMIT && cycle > STALL_LIMIT) begin
        reason = "no progress";
        break;
      end
    end

    // Extra words would show up in this time
    if (reason == "") begin
      repeat (600) @(sample);
    end
    if (reason != "") begin
      $display("stopped (%s): car_in entry %0d of %0d, car_out entry %0d of %0d, lnk_tx word %0d of %0d, partner entry %0d",
               reason, in_index, in_count, out_index, out_count, monitor_words, monitor_expected,
               partner_position);
    end
    if (figures) begin
      report_figures();
    end
    $display("summary: test %s, %0d cycles, %0d car_in words, %0d car_out words, %0d lnk_tx words, %0d errors",
             test_name, cycle, accepted, out_words, monitor_words, total_errors() + (reason != ""));
    if (reason == "" && total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
