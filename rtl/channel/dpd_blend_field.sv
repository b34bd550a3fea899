// Step of one coefficient field from the current set toward the next.

module dpd_blend_field #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] current_value,   // stage 6
  input  logic [WIDTH-1:0] next_value,
  input  logic [5:0]       weight,          // stage 9
  output logic [WIDTH-1:0] current,         // stage 9
  output logic [WIDTH:0]   step             // stage 10, (weight * (next - current)) >>> 6
);

  logic [WIDTH-1:0]        current_stage7;
  logic [WIDTH-1:0]        next_stage7;
  logic [WIDTH-1:0]        current_stage8;
  logic [WIDTH-1:0]        next_stage8;
  logic signed [WIDTH:0]   difference;       // stage 9
  logic signed [WIDTH+7:0] product;

  // ALIGN WITH WEIGHT
  always_ff @(posedge clk) begin
    current_stage7 <= current_value;
    next_stage7 <= next_value;
    current_stage8 <= current_stage7;
    next_stage8 <= next_stage7;
  end

  // DIFFERENCE
  always_ff @(posedge clk) begin
    current <= current_stage8;
    difference <= $signed({next_stage8[WIDTH-1], next_stage8}) - $signed({current_stage8[WIDTH-1], current_stage8});
  end

  // STEP
  // The step is smaller than the difference, so it keeps the difference's width.
  assign product = $signed({1'b0, weight}) * difference;

  always_ff @(posedge clk) begin
    step <= (WIDTH+1)'(product >>> 6);
  end

endmodule
