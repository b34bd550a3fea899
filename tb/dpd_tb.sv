module dpd_tb;
  import dpd_ref_pkg::*;
  import dpd_tb_pkg::*;
  import dpd_tb_env_pkg::*;
  import dpd_tb_tests_pkg::*;

  dpd_pins pins ();
  dpd_tests bench;
  real clk_period_ns;
  real limit_us;
  longint unsigned seed;
  string test_name;
  logic [17:0] scan_out;

  dpd_top dut (
    .ch0_in_i(pins.in_i[0]), .ch0_in_q(pins.in_q[0]), .ch0_in_valid(pins.in_valid[0]),
    .ch0_out_i(pins.out_i[0]), .ch0_out_q(pins.out_q[0]), .ch0_out_valid(pins.out_valid[0]),
    .ch1_in_i(pins.in_i[1]), .ch1_in_q(pins.in_q[1]), .ch1_in_valid(pins.in_valid[1]),
    .ch1_out_i(pins.out_i[1]), .ch1_out_q(pins.out_q[1]), .ch1_out_valid(pins.out_valid[1]),
    .ch2_in_i(pins.in_i[2]), .ch2_in_q(pins.in_q[2]), .ch2_in_valid(pins.in_valid[2]),
    .ch2_out_i(pins.out_i[2]), .ch2_out_q(pins.out_q[2]), .ch2_out_valid(pins.out_valid[2]),
    .ch3_in_i(pins.in_i[3]), .ch3_in_q(pins.in_q[3]), .ch3_in_valid(pins.in_valid[3]),
    .ch3_out_i(pins.out_i[3]), .ch3_out_q(pins.out_q[3]), .ch3_out_valid(pins.out_valid[3]),
    .frame_strobe(pins.frame_strobe),
    .clk(pins.clk),
    .ch4_in_i(pins.in_i[4]), .ch4_in_q(pins.in_q[4]), .ch4_in_valid(pins.in_valid[4]),
    .ch4_out_i(pins.out_i[4]), .ch4_out_q(pins.out_q[4]), .ch4_out_valid(pins.out_valid[4]),
    .ch5_in_i(pins.in_i[5]), .ch5_in_q(pins.in_q[5]), .ch5_in_valid(pins.in_valid[5]),
    .ch5_out_i(pins.out_i[5]), .ch5_out_q(pins.out_q[5]), .ch5_out_valid(pins.out_valid[5]),
    .ch6_in_i(pins.in_i[6]), .ch6_in_q(pins.in_q[6]), .ch6_in_valid(pins.in_valid[6]),
    .ch6_out_i(pins.out_i[6]), .ch6_out_q(pins.out_q[6]), .ch6_out_valid(pins.out_valid[6]),
    .ch7_in_i(pins.in_i[7]), .ch7_in_q(pins.in_q[7]), .ch7_in_valid(pins.in_valid[7]),
    .ch7_out_i(pins.out_i[7]), .ch7_out_q(pins.out_q[7]), .ch7_out_valid(pins.out_valid[7]),
    .reg_clk(pins.reg_clk),
    .reg_rst_n(pins.reg_rst_n),
    .reg_req(pins.reg_req),
    .reg_write(pins.reg_write),
    .reg_addr(pins.reg_addr),
    .reg_wdata(pins.reg_wdata),
    .reg_ack(pins.reg_ack),
    .reg_rdata(pins.reg_rdata),
    .reg_error(pins.reg_error),
    .rst_n(pins.rst_n),
    .pa_mute(pins.pa_mute),
    .alarm(pins.alarm),
    .scan_enable(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  // SETUP
  initial begin
    clk_period_ns = 0.8138;
    seed = 1;
    limit_us = 150.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit_us=%f", limit_us));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    pins.clk = 0;
    pins.reg_clk = 0;
    pins.rst_n = 0;
    pins.reg_rst_n = 0;
    pins.frame_strobe = 0;
    pins.reg_req = 0;
    pins.reg_write = 0;
    pins.reg_addr = '0;
    pins.reg_wdata = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      pins.in_i[n] = '0;
      pins.in_q[n] = '0;
      pins.in_valid[n] = 0;
    end
    bench = new(pins, clk_period_ns, seed, test_name);
  end

  // CLOCKS
  initial begin
    #(0.25);
    forever begin
      #(clk_period_ns / 2.0) pins.clk = ~pins.clk;
    end
  end

  // The register clock starts at a phase of its own in each run. It reads the seed itself,
  // because the setup block may not have run yet at time zero.
  initial begin
    longint unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.5 + 0.001 * (phase_seed % 3797));
    forever begin
      #(2.0) pins.reg_clk = ~pins.reg_clk;
    end
  end

  // CYCLE WORK
  always @(negedge pins.clk) begin
    bench.step_cycle();
  end

  always @(negedge pins.reg_clk) begin
    #(0.2);
    bench.monitor_register();
  end

  // TEST AND VERDICT
  initial begin
    #(1.0);
    bench.power_on();
    bench.run_test();
    bench.wait_cycles(PIN_LATENCY + 4);
    bench.finish_test();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(1.0);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us at cycle %0d", test_name, limit_us, bench.cycle));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
