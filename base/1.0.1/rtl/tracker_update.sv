// ============================================================================
// tracker_update.sv
// Gain and slope update of one part
// ============================================================================

module tracker_update (
  input  logic signed [15:0] gain,
  input  logic signed [15:0] slope,
  input  logic signed [15:0] held,
  input  logic               has_held,
  input  logic [1:0]         hist,
  input  logic [3:0]         alpha_sh,
  input  logic [3:0]         beta_sh,
  output logic signed [15:0] gain_new,
  output logic signed [15:0] slope_new
);

  function automatic logic signed [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sh7fff;
    else if (value < -18'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Prediction and error
  // --------------------------------------------------------------------------
  // The error is formed beside the saturated prediction, from the raw sum
  // and from both limits, to keep one adder off the path to the store.
  // Without overflow the raw error fits 17 bits, so it is formed in 17.
  logic signed [16:0] sum;
  logic signed [16:0] err_raw;
  logic signed [16:0] err_high;
  logic signed [16:0] err_low;
  logic               over;
  logic               under;
  logic signed [15:0] pred;
  logic signed [16:0] err;
  logic signed [16:0] err_alpha;
  logic signed [16:0] err_beta;
  logic signed [15:0] gain_fit;
  logic signed [15:0] slope_fit;
  logic signed [15:0] slope_first;

  assign sum      = 17'(gain) + 17'(slope);
  assign err_raw  = 17'(held) - 17'(gain) - 17'(slope);
  assign err_high = 17'(held) - 17'sd32767;
  assign err_low  = 17'(held) + 17'sd32768;
  assign over     = ~sum[16] & sum[15];
  assign under    = sum[16] & ~sum[15];

  always_comb begin
    if (over) begin
      pred = 16'sh7fff;
      err  = err_high;
    end else if (under) begin
      pred = 16'sh8000;
      err  = err_low;
    end else begin
      pred = sum[15:0];
      err  = err_raw;
    end
  end

  assign err_alpha   = err >>> alpha_sh;
  assign err_beta    = err >>> beta_sh;
  assign gain_fit    = sat16(18'(pred) + 18'(err_alpha));
  assign slope_fit   = sat16(18'(slope) + 18'(err_beta));
  assign slope_first = sat16(18'(held) - 18'(gain));

  // --------------------------------------------------------------------------
  // Selection by history count
  // --------------------------------------------------------------------------
  always_comb begin
    if (hist == 2'd0) begin
      gain_new  = has_held ? held : 16'sd0;
      slope_new = 16'sd0;
    end else if (!has_held) begin
      gain_new  = pred;
      slope_new = slope;
    end else if (hist == 2'd1) begin
      gain_new  = held;
      slope_new = slope_first;
    end else begin
      gain_new  = gain_fit;
      slope_new = slope_fit;
    end
  end

endmodule
