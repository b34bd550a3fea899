// Channel enable sequence: off, starting, running and draining.

module dpd_channel_control (
  input  logic clk,
  input  logic reset_n,
  input  logic enable_write,
  input  logic enable_data,

  output logic enable_request,
  output logic chan_enable,
  output logic running,
  output logic output_pass     // running or draining
);

  localparam int START_CYCLES = 4;
  localparam int DRAIN_CYCLES = 32;

  typedef enum logic [1:0] {
    OFF,
    STARTING,
    RUNNING,
    DRAINING
  } state_t;

  state_t     state;
  logic [4:0] count;

  // REQUEST
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_request <= 1'b0;
    end else if (enable_write) begin
      enable_request <= enable_data;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= OFF;
      count <= '0;
    end else begin
      case (state)
        OFF: begin
          if (enable_request) begin
            state <= STARTING;
            count <= 5'(START_CYCLES - 1);
          end
        end
        STARTING: begin
          count <= count - 5'd1;
          if (count == 0) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (!enable_request) begin
            state <= DRAINING;
            count <= 5'(DRAIN_CYCLES - 1);
          end
        end
        DRAINING: begin
          count <= count - 5'd1;
          if (count == 0) begin
            state <= OFF;
          end
        end
        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  assign chan_enable = state != OFF;
  assign running     = state == RUNNING;
  assign output_pass = state == RUNNING || state == DRAINING;

endmodule
