// Reset synchronizer with registered copies, one per destination.

module dpd_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_pin_n,
  output logic [COPIES-1:0] reset_n
);

  logic reset_sync_n;

  dpd_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (reset_sync_n)
  );

  // REGISTERED COPIES
  // Synthesis keeps the flops behind every *_copy register, so each destination has a driver of its own.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    logic reset_copy;

    always_ff @(posedge clk) begin
      reset_copy <= reset_sync_n;
    end

    assign reset_n[k] = reset_copy;
  end

endmodule
