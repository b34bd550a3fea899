// Register port on reg_clk, the requesting side of the handshake with the main domain.

module dpd_reg_port (
  input  logic        reg_clk,
  input  logic        reset_n,

  // Host side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  // Levels and held buses to the main domain
  output logic        request,
  output logic        reset_seen,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,

  // Levels and held buses from the main domain
  input  logic        acknowledge,
  input  logic        ready,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  // Alarm copies
  input  logic [7:0]  tripped,
  output logic [7:0]  pa_mute,
  output logic        alarm
);

  logic acknowledge_sync;
  logic ready_sync;
  logic start;

  // SYNCHRONIZERS
  dpd_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  dpd_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk (reg_clk),
    .d   (ready),
    .q   (ready_sync)
  );

  // The register reset does not reach these copies, so a register reset
  // alone never unmutes a power amplifier.
  dpd_sync #(
    .WIDTH (8)
  ) u_mute_sync (
    .clk (reg_clk),
    .d   (tripped),
    .q   (pa_mute)
  );

  assign alarm = |pa_mute;

  // REQUEST
  // A new request waits for the main domain to be ready and for the
  // acknowledge of the previous one to fall. The acknowledge cycle itself
  // still shows the previous request's fields.
  assign start = reg_req & ~reg_ack & ready_sync & ~reset_seen & ~acknowledge_sync & ~request;

  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reset_n) begin
      request    <= 1'b0;
      reset_seen <= 1'b0;
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      reg_error  <= 1'b0;
    end else begin
      reset_seen <= ~ready_sync;
      reg_ack    <= 1'b0;
      if (request) begin
        if (!ready_sync) begin
          request   <= 1'b0;
          reg_ack   <= 1'b1;
          reg_rdata <= '0;
          reg_error <= 1'b1;
        end else if (acknowledge_sync) begin
          request   <= 1'b0;
          reg_ack   <= 1'b1;
          reg_rdata <= response_rdata;
          reg_error <= response_error;
        end
      end else if (start) begin
        request <= 1'b1;
      end
    end
  end

endmodule
