// Two input station registers of one channel, with the page that travels with the samples.

module dpd_input_station (
  input  logic        clk,
  input  logic        station_clk,   // gated with the channel
  input  logic [15:0] pin_i,
  input  logic [15:0] pin_q,
  input  logic        pin_valid,
  input  logic        running,

  input  logic        strobe_station,
  input  logic        armed,
  input  logic [1:0]  armed_page,
  input  logic [1:0]  active_page,

  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  output logic [1:0]  out_page
);

  logic [15:0] first_i;
  logic [15:0] first_q;
  logic        first_valid;
  logic [1:0]  page_copy;      // one per partition, kept through synthesis

  // FIRST STATION
  always_ff @(posedge station_clk) begin
    first_i     <= running ? pin_i : '0;
    first_q     <= running ? pin_q : '0;
    first_valid <= running & pin_valid;
  end

  // SECOND STATION
  always_ff @(posedge station_clk) begin
    out_i     <= first_i;
    out_q     <= first_q;
    out_valid <= first_valid;
  end

  // The page stays on the free-running clock because the partition's
  // write check follows it while the channel is off.
  always_ff @(posedge clk) begin
    page_copy <= (strobe_station & armed) ? armed_page : active_page;
  end

  assign out_page = page_copy;

endmodule
