// Squared magnitude of the upper 12 bits of a sample.

module dpd_magnitude (
  input  logic        clk,
  input  logic [11:0] coarse_i,   // stage 1, upper bits of the sample
  input  logic [11:0] coarse_q,
  output logic [23:0] magnitude   // stage 3
);

  // Each square is split at bit 6 into three small products, so that the
  // multiplier and the final sum share the two stages evenly.
  logic [1:0][11:0] coarse;
  logic [1:0][10:0] upper_square;   // stage 2
  logic [1:0][11:0] mixed_product;          // signed
  logic [1:0][11:0] lower_square;

  assign coarse = {coarse_q, coarse_i};

  // PARTIAL SQUARES
  for (genvar part = 0; part < 2; part++) begin : g_part
    always_ff @(posedge clk) begin
      upper_square[part] <= 11'($signed(coarse[part][11:6]) * $signed(coarse[part][11:6]));
      mixed_product[part] <= 12'($signed(coarse[part][11:6]) * $signed({1'b0, coarse[part][5:0]}));
      lower_square[part] <= coarse[part][5:0] * coarse[part][5:0];
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    magnitude <= {upper_square[0], 12'b0} + {upper_square[1], 12'b0}
               + 24'($signed({mixed_product[0], 7'b0})) + 24'($signed({mixed_product[1], 7'b0}))
               + 24'(lower_square[0]) + 24'(lower_square[1]);
  end

endmodule
