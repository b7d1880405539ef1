// ============================================================================
// lnk_tx.sv
// Link transmitter: CRC, TX FIFO, lanes and forwarded clock
// ============================================================================

module lnk_tx
  import icic_pkg::*;
(
  input  logic        clk,
  input  logic        clk_en,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        link_en,

  input  logic        t_valid,
  output logic        t_ready,
  input  logic [31:0] t_word,
  input  logic        t_last,

  output logic        fifo_a_men,
  output logic        fifo_a_wen,
  output logic [7:0]  fifo_a_addr,
  output logic [31:0] fifo_a_din,
  output logic        fifo_b_clk,
  output logic        fifo_b_men,
  output logic        fifo_b_ren,
  output logic [7:0]  fifo_b_addr,
  input  logic [31:0] fifo_b_dout,

  output logic        lnk_tx_clk,
  output logic [7:0]  lnk_tx_d,
  output logic        lnk_tx_frame,

  output logic        tx_running,
  output logic        wake
);

  // Each lane clock cycle is one beat, and a pair is the two beats around
  // one high phase of lnk_tx_clk.
  typedef enum logic [2:0] {
    PAIR_START,
    IDLE_SECOND,
    WORD_1,
    WORD_2,
    WORD_3
  } beat_t;

  localparam logic [2:0] TRAIL_PAIRS = 3'd4;
  localparam logic [1:0] WARM_PAIRS  = 2'd2;
  localparam logic [8:0] FILL_LIMIT  = 9'd253;

  logic        lane_clk;
  logic        stop_req;
  logic        run_sync;
  logic [5:0]  stop_seq;
  logic        lane_clear_n;
  logic        halt_q;
  logic        div_q;

  logic [8:0]  wptr_q;
  logic        wr_en_q;
  logic [31:0] wr_data_q;
  logic        wr_word_q;
  logic        wr_first_q;
  logic        wr_last_q;
  logic [15:0] crc_q;
  logic [15:0] crc_seed;
  logic [15:0] crc_next;
  logic        in_symbol_q;
  logic        crc_pend_q;
  logic        ready_q;
  logic        accept;
  logic [8:0]  used;

  beat_t       beat_q;
  logic        phase_q;
  logic        loaded_q;
  logic [8:0]  rptr_q;
  logic [2:0]  trail_q;
  logic [1:0]  warm_q;
  logic        avail;
  logic        lane_side_en;
  logic [8:0]  wptr_lane_q;
  logic        link_en_lane_q;
  logic        stop_lane_q;
  logic        lane_avail;
  logic        read_en;
  logic        last_beat;
  logic        run_on;
  logic        lane_idle;
  logic [7:0]  lane_q;
  logic        frame_q;
  logic        fwd_q;

  // --------------------------------------------------------------------------
  // Stop sequence
  // --------------------------------------------------------------------------
  // stop_req asserts with rst_core_n but clears registers only on clk edges.
  // The divider and the forwarded clock follow it through stop_seq.
  cell_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync_stop (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (run_sync)
  );

  assign stop_req = ~run_sync;

  // stop_seq[2] halts the divider once the lane side has seen the stop on a
  // rising lane clock edge and lowered lnk_tx_clk. stop_seq[5] clears the lane
  // side registers after the last lane clock edge.
  always_ff @(posedge clk) begin
    stop_seq <= {stop_seq[4:0] & {5{stop_req}}, stop_req};
  end

  // In test mode the clear follows the reset pin, which shift holds high, so
  // that shifting through stop_seq never clears the lane side registers. A
  // kit multiplexer is placed because a mux of gates in front of the clears
  // could glitch.
  logic stop_clear_n;

  assign stop_clear_n = ~stop_seq[5];

  sg13g2_mux2_1 u_clear_mux (
    .A0 (stop_clear_n),
    .A1 (rst_core_n),
    .S  (test_mode),
    .X  (lane_clear_n)
  );

  // Outside a stop the divider halts only behind a park, decided from the
  // lane side's own copies. Halting on link_en itself could cut an idle pair
  // that the lane side had just started, and the gate's late edge then
  // stretched a high phase of lnk_tx_clk to three periods.
  always_ff @(posedge clk) begin
    halt_q <= stop_seq[2] | (lane_idle & (warm_q == 2'd0) & ~link_en_lane_q & ~lane_avail);
  end

  // --------------------------------------------------------------------------
  // Lane clock
  // --------------------------------------------------------------------------
  // The divider has no reset pin, so that a reset never cuts a lane clock
  // phase short. halt_q stops it low.
  always_ff @(posedge clk) begin
    if (halt_q) begin
      div_q <= 1'b0;
    end else begin
      div_q <= ~div_q;
    end
  end

  cell_clock_mux u_lane_clk_mux (
    .clk0    (div_q),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (lane_clk)
  );

  assign fifo_b_clk = lane_clk;
  assign tx_running = ~halt_q;

  // --------------------------------------------------------------------------
  // Word input, CRC and FIFO write
  // --------------------------------------------------------------------------
  assign t_ready  = ready_q & clk_en;
  assign accept   = t_valid & t_ready;
  assign crc_seed = wr_first_q ? 16'hFFFF : crc_q;
  assign used     = wptr_q - rptr_q;

  // The CRC takes each word from the write register, one cycle after it is
  // accepted, so t_word only meets a register.
  crc16 u_crc (
    .crc_in  (crc_seed),
    .data    (wr_data_q),
    .crc_out (crc_next)
  );

  // Ready leaves room for the word in the write register, the word taken in
  // this cycle, the next one and a CRC word. It stays low for the two cycles
  // that the CRC word of a symbol takes.
  always_ff @(posedge clk) begin
    if (stop_req) begin
      wptr_q      <= '0;
      wr_en_q     <= 1'b0;
      wr_word_q   <= 1'b0;
      wr_last_q   <= 1'b0;
      in_symbol_q <= 1'b0;
      crc_pend_q  <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      wr_en_q    <= accept | crc_pend_q;
      wr_word_q  <= accept;
      wr_last_q  <= accept & t_last;
      crc_pend_q <= wr_last_q;
      ready_q    <= (used < FILL_LIMIT) & ~(accept & t_last) & ~wr_last_q;
      if (wr_en_q) begin
        wptr_q <= wptr_q + 9'd1;
      end
      if (accept) begin
        in_symbol_q <= ~t_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      wr_data_q  <= t_word;
      wr_first_q <= ~in_symbol_q;
    end else if (crc_pend_q) begin
      wr_data_q <= {1'b1, HDR_CRC, 12'h000, crc_q};
    end
    if (wr_word_q) begin
      crc_q <= crc_next;
    end
  end

  assign fifo_a_men  = wr_en_q;
  assign fifo_a_wen  = wr_en_q;
  assign fifo_a_addr = wptr_q[7:0];
  assign fifo_a_din  = wr_data_q;

  // --------------------------------------------------------------------------
  // FIFO read and beat sequence on the lane clock
  // --------------------------------------------------------------------------
  assign avail     = (wptr_q != rptr_q);
  assign lane_idle = (beat_q == PAIR_START) & ~loaded_q & (trail_q == 3'd0);

  // The lane side reads copies that change only at clk edges that are not
  // rising lane clock edges, so that its registers never race the clk side.
  assign lane_side_en = div_q | halt_q;

  always_ff @(posedge clk) begin
    if (lane_side_en) begin
      wptr_lane_q    <= wptr_q;
      link_en_lane_q <= link_en;
      stop_lane_q    <= stop_req;
    end
  end

  assign lane_avail = (wptr_lane_q != rptr_q);
  assign last_beat  = (beat_q == WORD_3);
  assign run_on     = link_en_lane_q | lane_avail | loaded_q | (trail_q != 3'd0);
  assign read_en    = ~stop_lane_q & lane_avail & (~loaded_q | last_beat);

  assign fifo_b_men  = read_en;
  assign fifo_b_ren  = read_en;
  assign fifo_b_addr = rptr_q[7:0];

  // The read of the next word shares the edge that sends the last beat of
  // the current one, so the macro output serves as the word register.
  always_ff @(posedge lane_clk or negedge lane_clear_n) begin
    if (!lane_clear_n) begin
      beat_q   <= PAIR_START;
      phase_q  <= 1'b0;
      loaded_q <= 1'b0;
      rptr_q   <= '0;
      trail_q  <= '0;
      warm_q   <= '0;
      lane_q   <= '0;
      frame_q  <= 1'b0;
    end else if (stop_lane_q) begin
      beat_q   <= PAIR_START;
      phase_q  <= 1'b0;
      loaded_q <= 1'b0;
      rptr_q   <= '0;
      trail_q  <= '0;
      warm_q   <= '0;
      lane_q   <= '0;
      frame_q  <= 1'b0;
    end else begin
      loaded_q <= read_en | (loaded_q & ~last_beat);
      if (read_en) begin
        rptr_q <= rptr_q + 9'd1;
      end
      case (beat_q)
        PAIR_START: begin
          if (loaded_q && warm_q == WARM_PAIRS) begin
            beat_q  <= WORD_1;
            phase_q <= 1'b1;
            lane_q  <= fifo_b_dout[31:24];
            frame_q <= 1'b1;
          end else if (run_on) begin
            beat_q  <= IDLE_SECOND;
            phase_q <= 1'b1;
            lane_q  <= '0;
            frame_q <= 1'b0;
            if (warm_q != WARM_PAIRS) begin
              warm_q <= warm_q + 2'd1;
            end
          end else begin
            phase_q <= 1'b0;
            lane_q  <= '0;
            frame_q <= 1'b0;
            warm_q  <= '0;
          end
        end
        IDLE_SECOND: begin
          beat_q  <= PAIR_START;
          phase_q <= 1'b0;
          lane_q  <= '0;
          frame_q <= 1'b0;
          if (trail_q != 3'd0) begin
            trail_q <= trail_q - 3'd1;
          end
        end
        WORD_1: begin
          beat_q  <= WORD_2;
          phase_q <= 1'b0;
          lane_q  <= fifo_b_dout[23:16];
          frame_q <= 1'b1;
        end
        WORD_2: begin
          beat_q  <= WORD_3;
          phase_q <= 1'b1;
          lane_q  <= fifo_b_dout[15:8];
          frame_q <= 1'b0;
        end
        default: begin
          beat_q  <= PAIR_START;
          phase_q <= 1'b0;
          lane_q  <= fifo_b_dout[7:0];
          frame_q <= 1'b1;
          trail_q <= TRAIL_PAIRS;
        end
      endcase
    end
  end

  // Forwarded clock half a lane clock after the lanes, so the lanes change
  // one clk_core period after each of its edges
  always_ff @(negedge lane_clk or negedge lane_clear_n) begin
    if (!lane_clear_n) begin
      fwd_q <= 1'b0;
    end else begin
      fwd_q <= phase_q;
    end
  end

  assign lnk_tx_clk   = fwd_q;
  assign lnk_tx_d     = lane_q;
  assign lnk_tx_frame = frame_q;

  // --------------------------------------------------------------------------
  // Wake
  // --------------------------------------------------------------------------
  assign wake = link_en | t_valid | in_symbol_q | wr_last_q | crc_pend_q | wr_en_q | avail |
                ~halt_q | stop_req | (|stop_seq);

endmodule
