interface dpd_pins;
  import dpd_ref_pkg::*;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic [15:0] in_i [CHANNELS];
  logic [15:0] in_q [CHANNELS];
  logic in_valid [CHANNELS];
  logic [15:0] out_i [CHANNELS];
  logic [15:0] out_q [CHANNELS];
  logic out_valid [CHANNELS];
  logic frame_strobe;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic [7:0] pa_mute;
  logic alarm;
endinterface
