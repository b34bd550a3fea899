// Complex filter over the current and past samples with the blended taps.

module dpd_filter #(
  parameter int TAPS = 3
) (
  input  logic               clk,
  input  logic               clear,          // drops the history
  input  logic [15:0]        sample_i,       // stage 10
  input  logic [15:0]        sample_q,
  input  logic               sample_valid,   // stage 11
  input  logic [TAPS*38-1:0] taps,           // stage 11, {sum, difference, real} per tap
  input  logic [31:0]        offset,         // stage 11, {imaginary, real}
  output logic [15:0]        result_i,       // stage 15
  output logic [15:0]        result_q
);

  // Each tap takes three products: k1 = c.re * (x.re + x.im), k2 = x.re * (c.im - c.re)
  // and k3 = x.im * (c.re + c.im), with y.re = k1 - k3 and y.im = k1 + k2. Each
  // product is split at bit 8 of its sample operand, and the upper and lower
  // parts are summed apart. The upper sum is needed only modulo 2^22, because
  // it enters the 30-bit accumulator shifted by 8.
  localparam int PART_WIDTH = 21;
  localparam int HIGH_WIDTH = 22;
  localparam int LOW_WIDTH = 24;
  localparam int SUM_WIDTH = 30;

  logic [48:0]                               current;        // stage 11, {i + q, q, i}
  logic [TAPS-1:1][48:0]                     history;        // x[n-k]
  logic [TAPS-1:0][2:0][PART_WIDTH-1:0]      product_high;   // stage 12, [tap][k1, k2, k3]
  logic [TAPS-1:0][2:0][PART_WIDTH-1:0]      product_low;
  logic [HIGH_WIDTH-1:0]                     high_term [TAPS][2];   // [tap][real, imaginary]
  logic [LOW_WIDTH-1:0]                      low_term [TAPS][2];
  logic [1:0][15:0]                          offset_stage12;
  logic [1:0][15:0]                          offset_stage13;
  logic [1:0][HIGH_WIDTH-1:0]                high_sum;
  logic [1:0][LOW_WIDTH-1:0]                 low_sum;
  logic [1:0][HIGH_WIDTH-1:0]                high_stage13;
  logic [1:0][LOW_WIDTH-1:0]                 low_stage13;
  logic [1:0][SUM_WIDTH-1:0]                 accumulator;    // stage 14
  logic [1:0][15:0]                          result;         // stage 15

  // SAMPLE AND HISTORY
  // A sample enters the history only with its valid bit, so a cleared
  // pipeline cannot leak old data into later outputs.
  always_ff @(posedge clk) begin
    current <= {17'($signed(sample_i)) + 17'($signed(sample_q)), sample_q, sample_i};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      history <= '0;
    end else begin
      history[1] <= sample_valid ? current : '0;
      for (int k = 2; k < TAPS; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [11:0] tap_real;
    logic [12:0] tap_difference;
    logic [12:0] tap_sum;
    logic [48:0] sample;

    assign tap_real = taps[38*k +: 12];
    assign tap_difference = taps[38*k + 12 +: 13];
    assign tap_sum = taps[38*k + 25 +: 13];

    if (k == 0) begin : g_current
      assign sample = current;
    end else begin : g_past
      assign sample = history[k];
    end

    // PARTIAL PRODUCTS
    always_ff @(posedge clk) begin
      product_high[k][0] <= PART_WIDTH'($signed(tap_real) * $signed(sample[48:40]));
      product_low[k][0] <= PART_WIDTH'($signed(tap_real) * $signed({1'b0, sample[39:32]}));
      product_high[k][1] <= PART_WIDTH'($signed(tap_difference) * $signed(sample[15:8]));
      product_low[k][1] <= PART_WIDTH'($signed(tap_difference) * $signed({1'b0, sample[7:0]}));
      product_high[k][2] <= PART_WIDTH'($signed(tap_sum) * $signed(sample[31:24]));
      product_low[k][2] <= PART_WIDTH'($signed(tap_sum) * $signed({1'b0, sample[23:16]}));
    end

    // TERMS OF THE SUMS
    assign high_term[k][0] = HIGH_WIDTH'($signed(product_high[k][0])) - HIGH_WIDTH'($signed(product_high[k][2]));
    assign high_term[k][1] = HIGH_WIDTH'($signed(product_high[k][0])) + HIGH_WIDTH'($signed(product_high[k][1]));
    assign low_term[k][0] = LOW_WIDTH'($signed(product_low[k][0])) - LOW_WIDTH'($signed(product_low[k][2]));
    assign low_term[k][1] = LOW_WIDTH'($signed(product_low[k][0])) + LOW_WIDTH'($signed(product_low[k][1]));
  end

  always_ff @(posedge clk) begin
    offset_stage12 <= offset;
  end

  // PRODUCT SUMS
  always_comb begin
    high_sum = '0;
    low_sum = '0;
    for (int k = 0; k < TAPS; k++) begin
      high_sum[0] = high_sum[0] + high_term[k][0];
      high_sum[1] = high_sum[1] + high_term[k][1];
      low_sum[0] = low_sum[0] + low_term[k][0];
      low_sum[1] = low_sum[1] + low_term[k][1];
    end
  end

  always_ff @(posedge clk) begin
    high_stage13 <= high_sum;
    low_stage13 <= low_sum;
    offset_stage13 <= offset_stage12;
  end

  for (genvar part = 0; part < 2; part++) begin : g_part

    // ACCUMULATOR
    // The offset enters at 1024 times its value, with 512 for rounding.
    always_ff @(posedge clk) begin
      accumulator[part] <= {high_stage13[part], 8'b0} + SUM_WIDTH'($signed(low_stage13[part]))
                         + SUM_WIDTH'($signed({offset_stage13[part], 10'd512}));
    end

    // ROUNDING AND SATURATION
    always_ff @(posedge clk) begin
      if (accumulator[part][SUM_WIDTH-1:25] == {(SUM_WIDTH-25){accumulator[part][25]}}) begin
        result[part] <= accumulator[part][25:10];
      end else if (accumulator[part][SUM_WIDTH-1]) begin
        result[part] <= 16'h8000;
      end else begin
        result[part] <= 16'h7fff;
      end
    end
  end

  assign result_i = result[0];
  assign result_q = result[1];

endmodule
