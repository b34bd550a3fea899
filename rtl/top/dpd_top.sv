// Sungazer-DPD top level: eight channel partitions with the shared register, link, page and output logic.

module dpd_top (
  // South edge
  input  logic [15:0] ch0_in_i,
  input  logic [15:0] ch0_in_q,
  input  logic        ch0_in_valid,
  output logic [15:0] ch0_out_i,
  output logic [15:0] ch0_out_q,
  output logic        ch0_out_valid,
  input  logic [15:0] ch1_in_i,
  input  logic [15:0] ch1_in_q,
  input  logic        ch1_in_valid,
  output logic [15:0] ch1_out_i,
  output logic [15:0] ch1_out_q,
  output logic        ch1_out_valid,
  input  logic [15:0] ch2_in_i,
  input  logic [15:0] ch2_in_q,
  input  logic        ch2_in_valid,
  output logic [15:0] ch2_out_i,
  output logic [15:0] ch2_out_q,
  output logic        ch2_out_valid,
  input  logic [15:0] ch3_in_i,
  input  logic [15:0] ch3_in_q,
  input  logic        ch3_in_valid,
  output logic [15:0] ch3_out_i,
  output logic [15:0] ch3_out_q,
  output logic        ch3_out_valid,
  input  logic        frame_strobe,
  input  logic        clk,
  input  logic [15:0] ch4_in_i,
  input  logic [15:0] ch4_in_q,
  input  logic        ch4_in_valid,
  output logic [15:0] ch4_out_i,
  output logic [15:0] ch4_out_q,
  output logic        ch4_out_valid,
  input  logic [15:0] ch5_in_i,
  input  logic [15:0] ch5_in_q,
  input  logic        ch5_in_valid,
  output logic [15:0] ch5_out_i,
  output logic [15:0] ch5_out_q,
  output logic        ch5_out_valid,
  input  logic [15:0] ch6_in_i,
  input  logic [15:0] ch6_in_q,
  input  logic        ch6_in_valid,
  output logic [15:0] ch6_out_i,
  output logic [15:0] ch6_out_q,
  output logic        ch6_out_valid,
  input  logic [15:0] ch7_in_i,
  input  logic [15:0] ch7_in_q,
  input  logic        ch7_in_valid,
  output logic [15:0] ch7_out_i,
  output logic [15:0] ch7_out_q,
  output logic        ch7_out_valid,

  // West edge
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        rst_n,
  output logic [7:0]  pa_mute,
  output logic        alarm,
  input  logic        scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,          // 16 and 17 wait for scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out
);

  // RESETS
  logic [16:0]      main_reset_n;     // partitions, top channel logic, shared top logic
  logic [7:0]       channel_reset_n;
  logic             top_reset_n;
  logic             register_reset_n;

  dpd_reset_sync #(
    .COPIES (17)
  ) u_main_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_n     (main_reset_n)
  );

  assign channel_reset_n = main_reset_n[15:8];
  assign top_reset_n     = main_reset_n[16];

  dpd_reset_sync #(
    .COPIES (1)
  ) u_register_reset (
    .clk         (reg_clk),
    .reset_pin_n (reg_rst_n),
    .reset_n     (register_reset_n)
  );

  // REGISTER PORT
  logic             request;
  logic             reset_seen;
  logic             request_write;
  logic [11:0]      request_addr;
  logic [31:0]      request_wdata;
  logic             acknowledge;
  logic             ready;
  logic [31:0]      response_rdata;
  logic             response_error;
  logic [7:0]       tripped;

  dpd_reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reset_n        (register_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .request        (request),
    .reset_seen     (reset_seen),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .ready          (ready),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .tripped        (tripped),
    .pa_mute        (pa_mute),
    .alarm          (alarm)
  );

  // REGISTER EXECUTION
  logic [31:0]      command_data;
  logic             enable_write;
  logic [7:0]       threshold_write;
  logic [7:0]       alarm_clear;
  logic             link_address_send;
  logic             link_data_low_write;
  logic             link_data_send;
  logic             page_arm;
  logic             link_address_in_use;
  logic             link_data_in_use;
  logic             link_empty;
  logic [31:0]      link_data_low;
  logic             strobe_station;
  logic [1:0]       active_page;
  logic             armed;
  logic [1:0]       armed_page;
  logic             guarded;
  logic [3:0]       page_in_use;
  logic [17:0]      page_status;
  logic [7:0]       enable_request;
  logic [7:0]       chan_enable;
  logic [7:0]       running;
  logic [7:0]       output_pass;
  logic [7:0]       write_dropped;
  logic [7:0][14:0] peak;
  logic [7:0][14:0] threshold;

  dpd_reg_exec u_reg_exec (
    .clk                 (clk),
    .reset_n             (top_reset_n),
    .request             (request),
    .reset_seen          (reset_seen),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .acknowledge         (acknowledge),
    .ready               (ready),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .command_data        (command_data),
    .enable_write        (enable_write),
    .threshold_write     (threshold_write),
    .alarm_clear         (alarm_clear),
    .link_address_send   (link_address_send),
    .link_data_low_write (link_data_low_write),
    .link_data_send      (link_data_send),
    .page_arm            (page_arm),
    .link_address_in_use (link_address_in_use),
    .link_data_in_use    (link_data_in_use),
    .link_empty          (link_empty),
    .page_armed          (armed),
    .active_page         (active_page),
    .page_guarded        (guarded),
    .enable_request      (enable_request),
    .channel_status      ({write_dropped, running, chan_enable}),
    .page_status         (page_status),
    .link_data_low       (link_data_low),
    .tripped             (tripped),
    .peak                (peak),
    .threshold           (threshold)
  );

  // LINK SOURCE
  logic [71:0]      link_source;

  dpd_link_source u_link_source (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .command_data   (command_data),
    .address_send   (link_address_send),
    .data_low_write (link_data_low_write),
    .data_send      (link_data_send),
    .page_in_use    (page_in_use),
    .address_in_use (link_address_in_use),
    .data_in_use    (link_data_in_use),
    .link_empty     (link_empty),
    .data_low       (link_data_low),
    .link_out       (link_source)
  );

  // PAGE SEQUENCER
  dpd_page_sequencer u_page_sequencer (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .frame_strobe   (frame_strobe),
    .arm            (page_arm),
    .arm_page       (command_data[1:0]),
    .strobe_station (strobe_station),
    .active_page    (active_page),
    .armed          (armed),
    .armed_page     (armed_page),
    .guarded        (guarded),
    .page_in_use    (page_in_use),
    .page_status    (page_status)
  );

  // SOUTH EDGE BUSES
  logic [7:0][15:0] pin_in_i;
  logic [7:0][15:0] pin_in_q;
  logic [7:0]       pin_in_valid;
  logic [7:0][15:0] pin_out_i;
  logic [7:0][15:0] pin_out_q;
  logic [7:0]       pin_out_valid;

  assign pin_in_i[0]     = ch0_in_i;
  assign pin_in_q[0]     = ch0_in_q;
  assign pin_in_valid[0] = ch0_in_valid;
  assign ch0_out_i       = pin_out_i[0];
  assign ch0_out_q       = pin_out_q[0];
  assign ch0_out_valid   = pin_out_valid[0];

  assign pin_in_i[1]     = ch1_in_i;
  assign pin_in_q[1]     = ch1_in_q;
  assign pin_in_valid[1] = ch1_in_valid;
  assign ch1_out_i       = pin_out_i[1];
  assign ch1_out_q       = pin_out_q[1];
  assign ch1_out_valid   = pin_out_valid[1];

  assign pin_in_i[2]     = ch2_in_i;
  assign pin_in_q[2]     = ch2_in_q;
  assign pin_in_valid[2] = ch2_in_valid;
  assign ch2_out_i       = pin_out_i[2];
  assign ch2_out_q       = pin_out_q[2];
  assign ch2_out_valid   = pin_out_valid[2];

  assign pin_in_i[3]     = ch3_in_i;
  assign pin_in_q[3]     = ch3_in_q;
  assign pin_in_valid[3] = ch3_in_valid;
  assign ch3_out_i       = pin_out_i[3];
  assign ch3_out_q       = pin_out_q[3];
  assign ch3_out_valid   = pin_out_valid[3];

  assign pin_in_i[4]     = ch4_in_i;
  assign pin_in_q[4]     = ch4_in_q;
  assign pin_in_valid[4] = ch4_in_valid;
  assign ch4_out_i       = pin_out_i[4];
  assign ch4_out_q       = pin_out_q[4];
  assign ch4_out_valid   = pin_out_valid[4];

  assign pin_in_i[5]     = ch5_in_i;
  assign pin_in_q[5]     = ch5_in_q;
  assign pin_in_valid[5] = ch5_in_valid;
  assign ch5_out_i       = pin_out_i[5];
  assign ch5_out_q       = pin_out_q[5];
  assign ch5_out_valid   = pin_out_valid[5];

  assign pin_in_i[6]     = ch6_in_i;
  assign pin_in_q[6]     = ch6_in_q;
  assign pin_in_valid[6] = ch6_in_valid;
  assign ch6_out_i       = pin_out_i[6];
  assign ch6_out_q       = pin_out_q[6];
  assign ch6_out_valid   = pin_out_valid[6];

  assign pin_in_i[7]     = ch7_in_i;
  assign pin_in_q[7]     = ch7_in_q;
  assign pin_in_valid[7] = ch7_in_valid;
  assign ch7_out_i       = pin_out_i[7];
  assign ch7_out_q       = pin_out_q[7];
  assign ch7_out_valid   = pin_out_valid[7];

  // CHANNEL SHARED LOGIC
  logic [7:0][15:0] partition_in_i;
  logic [7:0][15:0] partition_in_q;
  logic [7:0]       partition_in_valid;
  logic [7:0][1:0]  partition_in_page;
  logic [7:0][15:0] partition_out_i;
  logic [7:0][15:0] partition_out_q;
  logic [7:0]       partition_out_valid;

  for (genvar n = 0; n < 8; n++) begin : g_channel
    logic        station_clk;
    logic [15:0] monitor_i;
    logic [15:0] monitor_q;
    logic        monitor_valid;
    logic        mute_data;

    dpd_channel_control u_control (
      .clk            (clk),
      .reset_n        (channel_reset_n[n]),
      .enable_write   (enable_write),
      .enable_data    (command_data[n]),
      .enable_request (enable_request[n]),
      .chan_enable    (chan_enable[n]),
      .running        (running[n]),
      .output_pass    (output_pass[n])
    );

    // The stations clear through their forced zeros and the output reset, so their gate is open in reset.
    dpd_clock_gate u_station_gate (
      .clk         (clk),
      .enable      (chan_enable[n] | ~channel_reset_n[n]),
      .test_enable (scan_enable),
      .gated_clk   (station_clk)
    );

    dpd_input_station u_input_station (
      .clk            (clk),
      .station_clk    (station_clk),
      .pin_i          (pin_in_i[n]),
      .pin_q          (pin_in_q[n]),
      .pin_valid      (pin_in_valid[n]),
      .running        (running[n]),
      .strobe_station (strobe_station),
      .armed          (armed),
      .armed_page     (armed_page),
      .active_page    (active_page),
      .out_i          (partition_in_i[n]),
      .out_q          (partition_in_q[n]),
      .out_valid      (partition_in_valid[n]),
      .out_page       (partition_in_page[n])
    );

    dpd_output_station u_output_station (
      .station_clk     (station_clk),
      .reset_n         (channel_reset_n[n]),
      .partition_i     (partition_out_i[n]),
      .partition_q     (partition_out_q[n]),
      .partition_valid (partition_out_valid[n]),
      .output_pass     (output_pass[n]),
      .monitor_i       (monitor_i),
      .monitor_q       (monitor_q),
      .monitor_valid   (monitor_valid),
      .mute_data       (mute_data),
      .pin_i           (pin_out_i[n]),
      .pin_q           (pin_out_q[n]),
      .pin_valid       (pin_out_valid[n])
    );

    dpd_peak_monitor u_peak_monitor (
      .clk             (clk),
      .reset_n         (channel_reset_n[n]),
      .sample_i        (monitor_i),
      .sample_q        (monitor_q),
      .sample_valid    (monitor_valid),
      .threshold_write (threshold_write[n]),
      .threshold_data  (command_data[14:0]),
      .clear           (alarm_clear[n]),
      .mute_data       (mute_data),
      .tripped         (tripped[n]),
      .peak            (peak[n]),
      .threshold       (threshold[n])
    );
  end

  // PARTITIONS
  // The link runs 0, 1, 3, 2, 4, 5, 7, 6 after the floorplan, and the last
  // hop's output is left open.
  logic [71:0]      link_channel0;
  logic [71:0]      link_channel1;
  logic [71:0]      link_channel3;
  logic [71:0]      link_channel2;
  logic [71:0]      link_channel4;
  logic [71:0]      link_channel5;
  logic [71:0]      link_channel7;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0]      link_channel6;
  /* verilator lint_on UNUSEDSIGNAL */

  dpd_channel u_channel0 (
    .clk           (clk),
    .rst_n         (main_reset_n[0]),
    .chan_enable   (chan_enable[0]),
    .chan_id       (3'd0),
    .in_i          (partition_in_i[0]),
    .in_q          (partition_in_q[0]),
    .in_valid      (partition_in_valid[0]),
    .in_page       (partition_in_page[0]),
    .out_i         (partition_out_i[0]),
    .out_q         (partition_out_q[0]),
    .out_valid     (partition_out_valid[0]),
    .link_in       (link_source),
    .link_out      (link_channel0),
    .write_dropped (write_dropped[0]),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0])
  );

  dpd_channel u_channel1 (
    .clk           (clk),
    .rst_n         (main_reset_n[1]),
    .chan_enable   (chan_enable[1]),
    .chan_id       (3'd1),
    .in_i          (partition_in_i[1]),
    .in_q          (partition_in_q[1]),
    .in_valid      (partition_in_valid[1]),
    .in_page       (partition_in_page[1]),
    .out_i         (partition_out_i[1]),
    .out_q         (partition_out_q[1]),
    .out_valid     (partition_out_valid[1]),
    .link_in       (link_channel0),
    .link_out      (link_channel1),
    .write_dropped (write_dropped[1]),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2])
  );

  dpd_channel u_channel2 (
    .clk           (clk),
    .rst_n         (main_reset_n[2]),
    .chan_enable   (chan_enable[2]),
    .chan_id       (3'd2),
    .in_i          (partition_in_i[2]),
    .in_q          (partition_in_q[2]),
    .in_valid      (partition_in_valid[2]),
    .in_page       (partition_in_page[2]),
    .out_i         (partition_out_i[2]),
    .out_q         (partition_out_q[2]),
    .out_valid     (partition_out_valid[2]),
    .link_in       (link_channel3),
    .link_out      (link_channel2),
    .write_dropped (write_dropped[2]),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  dpd_channel u_channel3 (
    .clk           (clk),
    .rst_n         (main_reset_n[3]),
    .chan_enable   (chan_enable[3]),
    .chan_id       (3'd3),
    .in_i          (partition_in_i[3]),
    .in_q          (partition_in_q[3]),
    .in_valid      (partition_in_valid[3]),
    .in_page       (partition_in_page[3]),
    .out_i         (partition_out_i[3]),
    .out_q         (partition_out_q[3]),
    .out_valid     (partition_out_valid[3]),
    .link_in       (link_channel1),
    .link_out      (link_channel3),
    .write_dropped (write_dropped[3]),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6])
  );

  dpd_channel u_channel4 (
    .clk           (clk),
    .rst_n         (main_reset_n[4]),
    .chan_enable   (chan_enable[4]),
    .chan_id       (3'd4),
    .in_i          (partition_in_i[4]),
    .in_q          (partition_in_q[4]),
    .in_valid      (partition_in_valid[4]),
    .in_page       (partition_in_page[4]),
    .out_i         (partition_out_i[4]),
    .out_q         (partition_out_q[4]),
    .out_valid     (partition_out_valid[4]),
    .link_in       (link_channel2),
    .link_out      (link_channel4),
    .write_dropped (write_dropped[4]),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8])
  );

  dpd_channel u_channel5 (
    .clk           (clk),
    .rst_n         (main_reset_n[5]),
    .chan_enable   (chan_enable[5]),
    .chan_id       (3'd5),
    .in_i          (partition_in_i[5]),
    .in_q          (partition_in_q[5]),
    .in_valid      (partition_in_valid[5]),
    .in_page       (partition_in_page[5]),
    .out_i         (partition_out_i[5]),
    .out_q         (partition_out_q[5]),
    .out_valid     (partition_out_valid[5]),
    .link_in       (link_channel4),
    .link_out      (link_channel5),
    .write_dropped (write_dropped[5]),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10])
  );

  dpd_channel u_channel6 (
    .clk           (clk),
    .rst_n         (main_reset_n[6]),
    .chan_enable   (chan_enable[6]),
    .chan_id       (3'd6),
    .in_i          (partition_in_i[6]),
    .in_q          (partition_in_q[6]),
    .in_valid      (partition_in_valid[6]),
    .in_page       (partition_in_page[6]),
    .out_i         (partition_out_i[6]),
    .out_q         (partition_out_q[6]),
    .out_valid     (partition_out_valid[6]),
    .link_in       (link_channel7),
    .link_out      (link_channel6),
    .write_dropped (write_dropped[6]),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12])
  );

  dpd_channel u_channel7 (
    .clk           (clk),
    .rst_n         (main_reset_n[7]),
    .chan_enable   (chan_enable[7]),
    .chan_id       (3'd7),
    .in_i          (partition_in_i[7]),
    .in_q          (partition_in_q[7]),
    .in_valid      (partition_in_valid[7]),
    .in_page       (partition_in_page[7]),
    .out_i         (partition_out_i[7]),
    .out_q         (partition_out_q[7]),
    .out_valid     (partition_out_valid[7]),
    .link_in       (link_channel5),
    .link_out      (link_channel7),
    .write_dropped (write_dropped[7]),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14])
  );

  // Chain 16 (clk) and chain 17 (reg_clk) are stitched at scan insertion.
  assign scan_out[17:16] = '0;

endmodule
