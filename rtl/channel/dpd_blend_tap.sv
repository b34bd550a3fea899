// Blended tap, delivered as the real part and the two sums of the three-product complex multiply.

module dpd_blend_tap (
  input  logic        clk,
  input  logic [23:0] current_value,    // stage 6, {imaginary, real}
  input  logic [23:0] next_value,
  input  logic [5:0]  weight,           // stage 9
  output logic [11:0] tap_real,         // stage 11
  output logic [12:0] tap_difference,   // imaginary minus real
  output logic [12:0] tap_sum           // real plus imaginary
);

  logic [1:0][11:0] current;            // stage 9, {imaginary, real}
  logic [1:0][12:0] step;               // stage 10
  logic [11:0]      real_stage10;
  logic [12:0]      difference_stage10;
  logic [12:0]      sum_stage10;

  // FIELD STEPS
  for (genvar part = 0; part < 2; part++) begin : g_part
    dpd_blend_field #(
      .WIDTH (12)
    ) u_field (
      .clk           (clk),
      .current_value (current_value[12*part +: 12]),
      .next_value    (next_value[12*part +: 12]),
      .weight        (weight),
      .current       (current[part]),
      .step          (step[part])
    );
  end

  // CURRENT SUMS
  always_ff @(posedge clk) begin
    real_stage10 <= current[0];
    difference_stage10 <= 13'($signed(current[1])) - 13'($signed(current[0]));
    sum_stage10 <= 13'($signed(current[0])) + 13'($signed(current[1]));
  end

  // BLENDED SUMS
  // Each result lies within the range of its current and next values, so the
  // sums are exact in their widths.
  always_ff @(posedge clk) begin
    tap_real <= real_stage10 + 12'(step[0]);
    tap_difference <= difference_stage10 + step[1] - step[0];
    tap_sum <= sum_stage10 + step[0] + step[1];
  end

endmodule
