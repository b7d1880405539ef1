// ============================================================================
// link_monitor.sv
// Decodes and checks the transmit lanes of the link
// ============================================================================

`timescale 1ns / 1ps

module link_monitor (
  input  logic       clk_core,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       reset_acted,
  input  int         core_resets,
  input  logic       lnk_tx_clk,
  input  logic [7:0] lnk_tx_d,
  input  logic       lnk_tx_frame,
  output logic       done,
  output int         words,
  output int         expected,
  output int         errors
);

  localparam int ENTRIES    = 16384;
  localparam int MAX_ERRORS = 8;

  // Entries: [63:60] kind, [31:0] word
  localparam logic [3:0] TX_WORD    = 4'h0;
  localparam logic [3:0] TX_SEGMENT = 4'h3;
  localparam logic [3:0] TX_END     = 4'hF;

  // Four periods of lnk_tx_clk after the edge that launches a word's last beat
  // are seven edges after the edge that captures it.
  localparam int TRAILING_EDGES = 7;

  logic [63:0] mem [ENTRIES];
  int          count;
  int          index;
  int          segment;
  string       test_name;

  real         period;
  real         phase;
  real         lane_delay;
  real         last_core_edge;
  real         last_edge;
  real         last_rise;
  real         last_fall;
  logic        edge_seen;
  logic        running;
  longint      reset_cycles;
  real         release_time;

  int          beat;
  logic [31:0] word;
  int          edges_after_word;
  logic        word_pending;
  logic        cut_by_reset;

  initial begin
    done             = 1'b0;
    words            = 0;
    errors           = 0;
    index            = 1;
    segment          = 0;
    period           = 0.0;
    phase            = 0.0;
    lane_delay       = 0.0;
    last_core_edge   = 0.0;
    last_edge        = 0.0;
    last_rise        = 0.0;
    last_fall        = 0.0;
    edge_seen        = 1'b0;
    running          = 1'b0;
    reset_cycles     = 0;
    release_time     = 0.0;
    beat             = 0;
    word             = 32'h0;
    edges_after_word = 0;
    word_pending     = 1'b0;
    cut_by_reset     = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh({"tests/cases/", test_name, "_tx.hex"}, mem);
    count = int'(mem[0][31:0]);
    expected = 0;
    for (int i = 1; i < count; i++) begin
      if (mem[i][63:60] == TX_WORD) begin
        expected++;
      end
    end
    done = (mem[1][63:60] == TX_END);
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("lnk_tx mismatch at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // clk_core period and reset state
  // --------------------------------------------------------------------------
  // The lane clock is clk_core / 2, or clk_core itself in test mode. Each
  // phase of lnk_tx_clk is one lane clock period, and the lanes change half
  // a lane clock period after each edge of lnk_tx_clk.
  always @(posedge clk_core) begin
    if (last_core_edge > 0.0) begin
      period     <= $realtime - last_core_edge;
      phase      <= ($realtime - last_core_edge) * (test_mode ? 1.0 : 2.0);
      lane_delay <= ($realtime - last_core_edge) * (test_mode ? 0.5 : 1.0);
    end
    last_core_edge <= $realtime;
  end

  always @(posedge rst_n) begin
    release_time = $realtime;
  end

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------
  task automatic take_word(input logic [31:0] value);
    if (index >= count || mem[index][63:60] != TX_WORD) begin
      fail($sformatf("unexpected word %08h", value));
    end else begin
      if (value != mem[index][31:0]) begin
        fail($sformatf("word %0d is %08h, expected %08h", words, value, mem[index][31:0]));
      end
      index++;
    end
    words++;
    done = (mem[index][63:60] == TX_END);
    word_pending = 1'b1;
    edges_after_word = 0;
    cut_by_reset = 1'b0;
  endtask

  // Skip what a reset of the block cut short, and start the next segment
  always @(negedge clk_core) begin
    if (rst_n === 1'b1 && segment < core_resets) begin
      while (index < count && mem[index][63:60] == TX_WORD) begin
        index++;
      end
      if (index < count && mem[index][63:60] == TX_SEGMENT) begin
        index++;
      end
      segment++;
      beat = 0;
      done = (mem[index][63:60] == TX_END);
    end
  end

  // --------------------------------------------------------------------------
  // Beats on both edges of lnk_tx_clk
  // --------------------------------------------------------------------------
  // The lanes change a quarter period after each edge, so each edge captures
  // the beat launched after the edge before it. A word's first beat is the one
  // that a rising edge captures.
  always @(posedge lnk_tx_clk or negedge lnk_tx_clk) begin
    if (reset_acted && !$isunknown(lnk_tx_clk)) begin

      // Phases of the forwarded clock
      if (edge_seen && period > 0.0) begin
        if (!lnk_tx_clk && ($realtime - last_rise < phase - 0.05 * period
                            || $realtime - last_rise > phase + 0.05 * period)) begin
          fail($sformatf("high phase of %0.3f ns, expected %0.3f ns", $realtime - last_rise, phase));
        end
        if (lnk_tx_clk && $realtime - last_fall < phase - 0.05 * period) begin
          fail($sformatf("low phase of %0.3f ns, shorter than %0.3f ns", $realtime - last_fall, phase));
        end
      end
      if (lnk_tx_clk) begin
        last_rise = $realtime;
      end else begin
        last_fall = $realtime;
      end
      last_edge = $realtime;
      edge_seen = 1'b1;
      running = 1'b1;

      if (word_pending) begin
        edges_after_word++;
      end

      // Framing
      if (rst_n !== 1'b1) begin
        beat = 0;
        cut_by_reset = 1'b1;
      end else if ($isunknown({lnk_tx_d, lnk_tx_frame})) begin
        fail("lanes unknown at an edge");
      end else begin
        case (beat)
          0: begin
            if (lnk_tx_frame && !lnk_tx_clk) begin
              fail("frame high on a beat captured by a falling edge");
            end else if (lnk_tx_frame) begin
              word[31:24] = lnk_tx_d;
              beat = 1;
            end
          end
          1: begin
            word[23:16] = lnk_tx_d;
            beat = lnk_tx_frame ? 2 : 0;
            if (!lnk_tx_frame) begin
              fail("frame high on one beat only");
            end
          end
          2: begin
            word[15:8] = lnk_tx_d;
            beat = lnk_tx_frame ? 0 : 3;
            if (lnk_tx_frame) begin
              fail("frame high on a third beat");
            end
          end
          default: begin
            word[7:0] = lnk_tx_d;
            beat = 0;
            if (lnk_tx_frame) begin
              fail("frame high on a fourth beat");
            end else begin
              take_word(word);
            end
          end
        endcase
      end
    end else if (reset_acted && rst_n === 1'b1) begin
      fail("lnk_tx_clk unknown");
    end
  end

  // Lanes change one clk_core period after each edge of lnk_tx_clk, half a
  // period in test mode
  always @(lnk_tx_d or lnk_tx_frame) begin
    if (reset_acted && rst_n === 1'b1 && $realtime > release_time + 40.0 * period
        && !$isunknown({lnk_tx_d, lnk_tx_frame})) begin
      if (!edge_seen) begin
        fail("lanes changed before lnk_tx_clk ever ran");
      end else if ($realtime - last_edge < lane_delay - 0.05 * period
                   || $realtime - last_edge > lane_delay + 0.05 * period) begin
        fail($sformatf("lanes changed %0.3f ns after an edge of lnk_tx_clk", $realtime - last_edge));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stopped clock
  // --------------------------------------------------------------------------
  always @(negedge clk_core) begin
    if (reset_acted) begin
      reset_cycles = rst_n === 1'b1 ? 0 : reset_cycles + 1;
      if (rst_n !== 1'b1) begin
        cut_by_reset = 1'b1;
      end

      // A stopped transmitter holds its clock and lanes low
      if (reset_cycles >= 8 && {lnk_tx_clk, lnk_tx_d, lnk_tx_frame} !== '0) begin
        fail("lnk_tx_clk or lanes not low during rst_n");
      end
      if (rst_n === 1'b1 && period > 0.0 && edge_seen && $realtime - last_edge > 3.5 * period) begin
        if (running) begin
          if (lnk_tx_clk !== 1'b0) begin
            fail("lnk_tx_clk stopped high");
          end
          if (word_pending && !cut_by_reset && edges_after_word < TRAILING_EDGES) begin
            fail($sformatf("lnk_tx_clk stopped %0d edges after the last word", edges_after_word));
          end
          running = 1'b0;
          word_pending = 1'b0;
        end
        if ({lnk_tx_d, lnk_tx_frame} !== '0) begin
          fail("lanes not low while lnk_tx_clk is stopped");
        end
      end
    end
  end

endmodule
