// Blended taps and offset of each sample.

module dpd_blend #(
  parameter int TAPS = 3
) (
  input  logic               clk,
  input  logic [103:0]       current_fields,   // stage 6
  input  logic [103:0]       next_fields,
  input  logic [5:0]         weight,           // stage 9
  output logic [TAPS*38-1:0] taps,             // stage 11, {sum, difference, real} per tap
  output logic [31:0]        offset            // stage 11, {imaginary, real}
);

  logic [1:0][15:0] offset_current;            // stage 9
  logic [1:0][15:0] offset_stage10;
  logic [1:0][16:0] offset_step;               // stage 10

  // TAPS
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    dpd_blend_tap u_tap (
      .clk            (clk),
      .current_value  (current_fields[24*k +: 24]),
      .next_value     (next_fields[24*k +: 24]),
      .weight         (weight),
      .tap_real       (taps[38*k +: 12]),
      .tap_difference (taps[38*k + 12 +: 13]),
      .tap_sum        (taps[38*k + 25 +: 13])
    );
  end

  // OFFSET
  for (genvar part = 0; part < 2; part++) begin : g_offset_part
    dpd_blend_field #(
      .WIDTH (16)
    ) u_field (
      .clk           (clk),
      .current_value (current_fields[72 + 16*part +: 16]),
      .next_value    (next_fields[72 + 16*part +: 16]),
      .weight        (weight),
      .current       (offset_current[part]),
      .step          (offset_step[part])
    );
  end

  always_ff @(posedge clk) begin
    offset_stage10 <= offset_current;
  end

  always_ff @(posedge clk) begin
    offset <= {offset_stage10[1] + 16'(offset_step[1]), offset_stage10[0] + 16'(offset_step[0])};
  end

endmodule
