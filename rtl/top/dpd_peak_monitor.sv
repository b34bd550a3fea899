// Output peak monitor of one channel: peak hold, trip threshold and sticky alarm.

module dpd_peak_monitor (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  input  logic        sample_valid,

  input  logic        threshold_write,
  input  logic [14:0] threshold_data,
  input  logic        clear,

  output logic        mute_data,     // zero this sample at the second station
  output logic        tripped,
  output logic [14:0] peak,
  output logic [14:0] threshold
);

  logic        over_i;
  logic        over_q;
  logic        trip;
  logic [14:0] level_i;
  logic [14:0] level_q;
  logic [14:0] level;

  // |x| > T is decided by two signed compares with no adder in front:
  // x > T, or x <= -T - 1, which is ~T. At T = 32767 the negative side is
  // off, because -32768 counts as 32767 and so never exceeds it.
  function automatic logic exceeds(input logic [15:0] x, input logic [14:0] limit);
    logic above;
    logic below;
    above = $signed(x) > $signed({1'b0, limit});
    below = $signed(x) <= $signed(~{1'b0, limit});
    return above | (below & (limit != 15'h7FFF));
  endfunction

  function automatic logic [14:0] magnitude(input logic [15:0] x);
    if (!x[15]) begin
      return x[14:0];
    end else if (x[14:0] == 0) begin
      return 15'h7FFF;
    end else begin
      return ~x[14:0] + 15'd1;
    end
  endfunction

  // TRIP
  assign over_i    = exceeds(sample_i, threshold);
  assign over_q    = exceeds(sample_q, threshold);
  assign trip      = sample_valid & (over_i | over_q);
  assign mute_data = trip | tripped;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      threshold <= 15'h7FFF;
      tripped   <= 1'b0;
    end else begin
      if (threshold_write) begin
        threshold <= threshold_data;
      end
      tripped <= trip | (tripped & ~clear);
    end
  end

  // PEAK
  // Magnitudes, level and peak take one stage each. A clear empties the
  // level stage as well as the peak, so the peak counts exactly the samples
  // from the clear cycle on.
  always_ff @(posedge clk) begin
    if (!sample_valid) begin
      level_i <= '0;
      level_q <= '0;
    end else begin
      level_i <= magnitude(sample_i);
      level_q <= magnitude(sample_q);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      level <= '0;
    end else if (level_i > level_q) begin
      level <= level_i;
    end else begin
      level <= level_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      peak <= '0;
    end else if (level > peak) begin
      peak <= level;
    end
  end

endmodule
