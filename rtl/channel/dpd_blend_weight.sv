// Blend weight from the magnitude and the current set's start and scale.

module dpd_blend_weight (
  input  logic        clk,
  input  logic [23:0] magnitude,     // stage 6
  input  logic [11:0] start,         // stage 6, current set
  input  logic [11:0] scale,
  input  logic        region_last,
  output logic [5:0]  weight         // stage 9
);

  // The excess d = m - s * 4096 is taken in two parts, d = dh * 4096 + dl with
  // dl = m[11:0], and the weight is ((dh * g) + (dl * g >> 12)) >> 6, which is
  // exactly (d * g) >> 18. This spreads the product over three stages.
  logic [12:0] excess_high;
  logic        zero_stage7;
  logic [11:0] excess_stage7;        // dh
  logic [11:0] scale_stage7;
  logic [17:0] low_product_low;      // stage 7, dl * g in two parts
  logic [17:0] low_product_high;
  logic        zero_stage8;
  logic [17:0] high_product_low;     // stage 8, dh * g in two parts
  logic [17:0] high_product_high;
  logic [11:0] low_carry;            // dl * g >> 12
  logic [23:0] scaled;               // d * g >> 12

  // STAGE 7
  // The magnitude is at most 2^23, so dh fits in 12 bits.
  assign excess_high = {1'b0, magnitude[23:12]} - {1'b0, start};

  always_ff @(posedge clk) begin
    zero_stage7 <= region_last || excess_high[12];
    excess_stage7 <= excess_high[11:0];
    scale_stage7 <= scale;
    low_product_low <= magnitude[11:0] * scale[5:0];
    low_product_high <= magnitude[11:0] * scale[11:6];
  end

  // STAGE 8
  always_ff @(posedge clk) begin
    zero_stage8 <= zero_stage7;
    high_product_low <= excess_stage7 * scale_stage7[5:0];
    high_product_high <= excess_stage7 * scale_stage7[11:6];
    low_carry <= 12'(({6'b0, low_product_low} + {low_product_high, 6'b0}) >> 12);
  end

  // STAGE 9
  assign scaled = 24'(high_product_low) + {high_product_high, 6'b0} + 24'(low_carry);

  always_ff @(posedge clk) begin
    if (zero_stage8) begin
      weight <= '0;
    end else if (scaled >= 24'd4096) begin
      weight <= '1;
    end else begin
      weight <= 6'(scaled >> 6);
    end
  end

endmodule
