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
  output int         segment_starts,
  output int         cuts,
  output int         cut_beats,
  output int         cut_position,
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

  // Two idle pairs after a start of lnk_tx_clk, and clock and lanes low within
  // four clk_core cycles of rst_n. The first reset starts from an unknown state,
  // in which the transmitter's divider has no asynchronous reset, and is given
  // eight.
  localparam int START_IDLE_BEATS  = 4;
  localparam int RESET_QUIET       = 4;
  localparam int FIRST_RESET_QUIET = 8;

  logic [63:0] mem [ENTRIES];
  int          count;
  int          index;
  int          segment;
  string       test_name;
  string       case_dir;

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

  logic [8:0]  rise_beat;
  logic [8:0]  fall_beat;
  logic        word_open;
  logic [15:0] word_half;
  int          edges_after_word;
  logic        word_pending;
  logic        cut_by_reset;
  int          start_beats;
  int          start_rises;
  logic        cut_pending;
  logic        cut_has_word;
  logic [31:0] cut_word;
  logic        cut_dropped;
  int          segment_first;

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
    rise_beat        = '0;
    fall_beat        = '0;
    word_open        = 1'b0;
    word_half        = 16'h0;
    edges_after_word = 0;
    word_pending     = 1'b0;
    cut_by_reset     = 1'b0;
    start_beats      = START_IDLE_BEATS;
    start_rises      = 0;
    cut_pending      = 1'b0;
    cut_has_word     = 1'b0;
    cut_word         = 32'h0;
    cut_dropped      = 1'b0;
    segment_starts   = 0;
    cuts             = 0;
    cut_beats        = -1;
    cut_position     = -1;
    segment_first    = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    $readmemh({case_dir, "/", test_name, "_tx.hex"}, mem);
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
  // A word is written at the rising edge after its fourth beat, one edge after
  // the edge that captured that beat.
  task automatic take_word(input logic [31:0] value);
    if (cut_pending && start_rises > 0) begin
      if (!cut_has_word || value != cut_word) begin
        fail($sformatf("word %08h written when lnk_tx_clk started again, expected %s", value,
                       cut_has_word ? $sformatf("%08h or none", cut_word) : "none"));
      end
    end else if (index >= count || mem[index][63:60] != TX_WORD) begin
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
    edges_after_word = 1;
    cut_by_reset = 1'b0;
  endtask

  // Only the word that a reset of the block cut may be dropped, and only once
  task automatic drop_word(input string message);
    if (cut_pending && start_rises > 0 && !cut_dropped) begin
      cut_dropped = 1'b1;
    end else begin
      fail(message);
    end
  endtask

  // Pairs of beats, judged at the next rising edge as the partner's receiver does
  task automatic judge_pair();
    logic start;
    logic finish;
    logic idle;

    start  = rise_beat[8] && fall_beat[8];
    finish = !rise_beat[8] && fall_beat[8];
    idle   = !rise_beat[8] && !fall_beat[8];
    if (word_open) begin
      if (finish) begin
        take_word({word_half, rise_beat[7:0], fall_beat[7:0]});
      end else if (start) begin
        drop_word("frame high on a third beat");
      end else if (idle) begin
        drop_word("frame low on a fourth beat");
      end else begin
        drop_word("frame high on a third beat and low on a fourth");
      end
    end else if (!start && !idle) begin
      drop_word(rise_beat[8] ? "frame high on one beat only" : "frame high on a beat captured by a falling edge");
    end
    word_open = start;
    word_half = {rise_beat[7:0], fall_beat[7:0]};
  endtask

  // Beats of the cut word that were sent, from the pair that the first rising edge
  // after the start judges: 1 (high, low), 2 (high, high), 3 (word open, low, low)
  // or 4 (word open, low, high)
  function automatic int beats_sent();
    if (word_open) begin
      return fall_beat[8] ? 4 : 3;
    end
    if (rise_beat[8]) begin
      return fall_beat[8] ? 2 : 1;
    end
    return 0;
  endfunction

  // Skip what a reset of the block cut short, and start the next segment. A word
  // cut by the reset is judged once lnk_tx_clk runs again.
  always @(negedge clk_core) begin
    if (rst_n === 1'b1 && segment < core_resets) begin
      cut_pending  = 1'b1;
      cut_dropped  = 1'b0;
      cut_has_word = index < count && mem[index][63:60] == TX_WORD;
      cut_word     = mem[index][31:0];
      cut_position = index - segment_first;
      segment_starts = 0;
      while (index < count && mem[index][63:60] == TX_WORD) begin
        index++;
      end
      if (index < count && mem[index][63:60] == TX_SEGMENT) begin
        index++;
      end
      segment_first = index;
      segment++;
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

      // Phases of the forwarded clock. A low phase longer than one phase is a
      // stop, which lasts two phases at least. In test mode rst_n clears the
      // clock at once.
      if (edge_seen && period > 0.0 && !(test_mode && rst_n !== 1'b1)) begin
        if (!lnk_tx_clk && ($realtime - last_rise < phase - 0.05 * period
                            || $realtime - last_rise > phase + 0.05 * period)) begin
          fail($sformatf("high phase of %0.3f ns, expected %0.3f ns", $realtime - last_rise, phase));
        end
        if (lnk_tx_clk && $realtime - last_fall > phase + 0.05 * period
            && $realtime - last_fall < 2.0 * phase - 0.05 * period) begin
          fail($sformatf("low phase of %0.3f ns, expected %0.3f ns or a stop of %0.3f ns or more",
                         $realtime - last_fall, phase, 2.0 * phase));
        end
        if (lnk_tx_clk && $realtime - last_fall < phase - 0.05 * period) begin
          fail($sformatf("low phase of %0.3f ns, shorter than %0.3f ns", $realtime - last_fall, phase));
        end
      end

      // A start from a stopped clock
      if (lnk_tx_clk && (!edge_seen || $realtime - last_fall > phase + 0.5 * period)) begin
        start_beats = 0;
        start_rises = 0;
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

      if ($isunknown({lnk_tx_d, lnk_tx_frame})) begin
        if (rst_n === 1'b1) begin
          fail("lanes unknown at an edge");
        end
      end else begin

        // Two idle pairs after every start
        if (start_beats < START_IDLE_BEATS) begin
          if ({lnk_tx_d, lnk_tx_frame} !== '0) begin
            fail($sformatf("lanes %02h, frame %0d on beat %0d after a start of lnk_tx_clk, expected an idle pair",
                           lnk_tx_d, lnk_tx_frame, start_beats + 1));
          end
          start_beats++;
        end

        // Framing, with the word cut by a reset judged at the first two rising
        // edges after the start
        if (lnk_tx_clk) begin
          if (cut_pending && start_beats == 1 && start_rises == 0) begin
            cut_beats = beats_sent();
            cuts++;
          end
          if (start_rises < 2) begin
            start_rises++;
          end
          judge_pair();
          if (cut_pending && start_rises == 2) begin
            cut_pending = 1'b0;
          end
          rise_beat = {lnk_tx_frame, lnk_tx_d};
          if (lnk_tx_frame) begin
            segment_starts++;
          end
        end else begin
          fall_beat = {lnk_tx_frame, lnk_tx_d};
        end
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
      if (reset_cycles >= (release_time > 0.0 ? RESET_QUIET : FIRST_RESET_QUIET)
          && {lnk_tx_clk, lnk_tx_d, lnk_tx_frame} !== '0) begin
        fail($sformatf("lnk_tx_clk or lanes not low %0d cycles into rst_n", reset_cycles));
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
