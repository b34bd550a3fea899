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

  // Registered stage
  always_ff @(posedge clk) begin
    reset_n <= {COPIES{reset_sync_n}};
  end

endmodule
