// Two output station registers of one channel.

module dpd_output_station (
  input  logic        station_clk,   // gated with the channel
  input  logic        reset_n,
  input  logic [15:0] partition_i,
  input  logic [15:0] partition_q,
  input  logic        partition_valid,
  input  logic        output_pass,

  output logic [15:0] monitor_i,
  output logic [15:0] monitor_q,
  output logic        monitor_valid,
  input  logic        mute_data,

  output logic [15:0] pin_i,
  output logic [15:0] pin_q,
  output logic        pin_valid
);

  // FIRST STATION
  always_ff @(posedge station_clk) begin
    monitor_i     <= output_pass ? partition_i : '0;
    monitor_q     <= output_pass ? partition_q : '0;
    monitor_valid <= output_pass & partition_valid;
  end

  // SECOND STATION
  // The reset clears it at the edge that clears the trip, so a sample that the
  // trip muted cannot leave unmuted while the stations flush.
  always_ff @(posedge station_clk) begin
    if (!reset_n) begin
      pin_i     <= '0;
      pin_q     <= '0;
      pin_valid <= 1'b0;
    end else begin
      pin_i     <= mute_data ? '0 : monitor_i;
      pin_q     <= mute_data ? '0 : monitor_q;
      pin_valid <= monitor_valid;
    end
  end

endmodule
