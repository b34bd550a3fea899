`timescale 1ns/1ps

module dpd_top_four_state_tb;

  localparam int MAIN_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [7:0][15:0] in_i = '0;
  logic [7:0][15:0] in_q = '0;
  logic [7:0] in_valid = '0;
  logic [7:0][15:0] out_i;
  logic [7:0][15:0] out_q;
  logic [7:0] out_valid;
  logic frame_strobe = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic [7:0] pa_mute;
  logic alarm;
  logic [17:0] scan_out;

  always #0.4069 clk = ~clk;

  // The register clock starts off the main clock's grid, as it is asynchronous
  initial begin
    #1.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  dpd_top dut (
    .ch0_in_i (in_i[0]), .ch0_in_q (in_q[0]), .ch0_in_valid (in_valid[0]), .ch0_out_i (out_i[0]), .ch0_out_q (out_q[0]), .ch0_out_valid (out_valid[0]),
    .ch1_in_i (in_i[1]), .ch1_in_q (in_q[1]), .ch1_in_valid (in_valid[1]), .ch1_out_i (out_i[1]), .ch1_out_q (out_q[1]), .ch1_out_valid (out_valid[1]),
    .ch2_in_i (in_i[2]), .ch2_in_q (in_q[2]), .ch2_in_valid (in_valid[2]), .ch2_out_i (out_i[2]), .ch2_out_q (out_q[2]), .ch2_out_valid (out_valid[2]),
    .ch3_in_i (in_i[3]), .ch3_in_q (in_q[3]), .ch3_in_valid (in_valid[3]), .ch3_out_i (out_i[3]), .ch3_out_q (out_q[3]), .ch3_out_valid (out_valid[3]),
    .frame_strobe (frame_strobe),
    .clk (clk),
    .ch4_in_i (in_i[4]), .ch4_in_q (in_q[4]), .ch4_in_valid (in_valid[4]), .ch4_out_i (out_i[4]), .ch4_out_q (out_q[4]), .ch4_out_valid (out_valid[4]),
    .ch5_in_i (in_i[5]), .ch5_in_q (in_q[5]), .ch5_in_valid (in_valid[5]), .ch5_out_i (out_i[5]), .ch5_out_q (out_q[5]), .ch5_out_valid (out_valid[5]),
    .ch6_in_i (in_i[6]), .ch6_in_q (in_q[6]), .ch6_in_valid (in_valid[6]), .ch6_out_i (out_i[6]), .ch6_out_q (out_q[6]), .ch6_out_valid (out_valid[6]),
    .ch7_in_i (in_i[7]), .ch7_in_q (in_q[7]), .ch7_in_valid (in_valid[7]), .ch7_out_i (out_i[7]), .ch7_out_q (out_q[7]), .ch7_out_valid (out_valid[7]),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error),
    .rst_n (rst_n),
    .pa_mute (pa_mute),
    .alarm (alarm),
    .scan_enable (1'b0),
    .scan_in ('0),
    .scan_out (scan_out)
  );

  // CONTROL OUTPUTS
  // The partitions' out_valid and write_dropped are watched inside the top as well as the pins, at the
  // partitions' ports, which the top's RTL and its routed netlist both have. The scan outputs are not control
  // outputs in functional mode and are only reported.
  logic [7:0] partition_valid;
  logic [7:0] write_dropped;
  assign partition_valid = {dut.u_channel7.out_valid, dut.u_channel6.out_valid, dut.u_channel5.out_valid,
                            dut.u_channel4.out_valid, dut.u_channel3.out_valid, dut.u_channel2.out_valid,
                            dut.u_channel1.out_valid, dut.u_channel0.out_valid};
  assign write_dropped = {dut.u_channel7.write_dropped, dut.u_channel6.write_dropped, dut.u_channel5.write_dropped,
                          dut.u_channel4.write_dropped, dut.u_channel3.write_dropped, dut.u_channel2.write_dropped,
                          dut.u_channel1.write_dropped, dut.u_channel0.write_dropped};

  // Reduction XOR, since this Icarus misreads $isunknown of a concatenation
  function automatic bit is_unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  bit checking = 0;
  int checked = 0;
  int unknown = 0;
  int scan_unknown = 0;
  bit unknown_at_start;
  int unknown_in_reset = 0;
  int valid_seen = 0;

  task automatic check_known(input string name, input logic [7:0] value);
    if (is_unknown(value)) begin
      unknown++;
      if (unknown <= 20) $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      check_known("reg_ack", reg_ack);
      check_known("reg_error", reg_error);
      check_known("pa_mute", pa_mute);
      check_known("alarm", alarm);
      check_known("ch_out_valid", out_valid);
      check_known("write_dropped", write_dropped);
      check_known("partition out_valid", partition_valid);
      if (is_unknown(scan_out)) scan_unknown++;
      if (out_valid !== '0) valid_seen++;
    end else if (is_unknown({reg_ack, reg_error, pa_mute, out_valid, write_dropped, partition_valid})) begin
      unknown_in_reset++;
    end
  end

  // Before the first clock edge, to show the all-unknown start
  initial begin
    #0.2;
    unknown_at_start = is_unknown({reg_ack, reg_error, pa_mute, out_valid, write_dropped, partition_valid});
  end

  // REGISTER WRITE
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    int wait_cycles = 0;
    realtime start = $realtime;
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 200);
    $display("register write 0x%03h at %0.3f ns, acknowledged after %0d reg_clk edges", address, start, wait_cycles);
    if (reg_ack !== 1'b1 || reg_error !== 1'b0) begin
      $display("FAIL register write 0x%03h: ack %b error %b after %0d cycles", address, reg_ack, reg_error, wait_cycles);
      unknown++;
    end
    reg_req <= 1'b0;
    reg_write <= 1'b0;
  endtask

  // TRAFFIC
  always @(posedge clk) begin
    if (checking) begin
      for (int n = 0; n < 8; n++) begin
        in_i[n] <= 16'($urandom);
        in_q[n] <= 16'($urandom);
      end
      in_valid <= 8'($urandom);
      frame_strobe <= ($urandom % 64) == 0;
    end
  end

  // RESETS
  // Both resets are held for exactly their minimum lengths from time zero.
  initial begin
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "disabled";

`ifdef FOUR_STATE_FAULT
    // Deliberate fault: channel 3's datapath gate closed in reset, as before the fix of the gate enable
    force dut.u_channel3.datapath_enable = dut.u_channel3.chan_enable;
`endif

    fork
      begin
        repeat (MAIN_RESET_CYCLES) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        #0.1 reg_rst_n = 1'b1;
      end
    join
    checking = 1;

    if (scenario == "disabled") begin
      repeat (CHECK_CYCLES) @(posedge clk);
    end else if (scenario == "enabled") begin
      register_write(12'h001, 32'h0000_00FF);
      repeat (CHECK_CYCLES) @(posedge clk);
    end else if (scenario == "resets") begin
      register_write(12'h001, 32'h0000_00FF);
      repeat (200) @(posedge clk);
      reg_rst_n = 1'b0;
      repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
      #0.1 reg_rst_n = 1'b1;
      repeat (100) @(posedge clk);
      rst_n = 1'b0;
      repeat (MAIN_RESET_CYCLES) @(posedge clk);
      #0.1 rst_n = 1'b1;
      register_write(12'h001, 32'h0000_00A5);
      repeat (CHECK_CYCLES) @(posedge clk);
    end else begin
      $fatal(1, "unknown scenario %s", scenario);
    end

    $display("control outputs unknown before the first clock edge: %0s, and in %0d cycles before the resets ended",
             unknown_at_start ? "yes" : "no", unknown_in_reset);
    $display("ch_out_valid high in %0d cycles", valid_seen);
    $display("scan_out unknown in %0d of %0d cycles (not a control output)", scan_unknown, checked);
    if (!unknown_at_start) begin
      $display("FAIL no unknown control output at the start");
      unknown++;
    end
    if (scenario != "disabled" && valid_seen == 0) begin
      $display("FAIL no channel ever gave a valid sample after the enable write");
      unknown++;
    end
    if (scenario == "disabled" && valid_seen != 0) begin
      $display("FAIL a disabled channel gave a valid sample");
      unknown++;
    end
    if (unknown) $display("FOUR STATE FAIL: dpd_top %s, %0d unknown control outputs in %0d cycles", scenario, unknown, checked);
    else $display("FOUR STATE PASS: dpd_top %s, %0d cycles", scenario, checked);
    $finish;
  end

endmodule
