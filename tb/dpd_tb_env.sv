package dpd_tb_env_pkg;
  import dpd_ref_pkg::*;
  import dpd_tb_pkg::*;

  class dpd_environment;
    virtual dpd_pins pins;

    // MODELS AND STATE
    real clk_period_ns;
    real reg_period_ns;
    longint cycle;
    longint reg_cycle;
    random_source rng;
    sample_scoreboard scoreboard;
    sequencer_model sequencer;
    link_model link;
    page_history pages;
    stimulus_generator generator [CHANNELS];
    bit strobe_request;
    int strobe_period;
    bit arm_in_flight;
    bit data_low_known;
    string test_name;
    longint unsigned seed;
    bit host_outstanding;
    longint host_presented;
    int host_acks;
    longint ack_grace_until;
    longint mute_grace_until;
    bit reset_done;
    int zone_kinds;

    function new(virtual dpd_pins pins_handle, real clock_period, longint unsigned random_seed, string name);
      pins = pins_handle;
      clk_period_ns = clock_period;
      reg_period_ns = 4.0;
      seed = random_seed;
      test_name = name;
      rng = new(seed);
      scoreboard = new();
      sequencer = new();
      link = new();
      pages = new();
      for (int n = 0; n < CHANNELS; n++) begin
        generator[n] = new();
      end
      strobe_request = 0;
      strobe_period = 0;
      arm_in_flight = 0;
      data_low_known = 1;
      cycle = 0;
      reg_cycle = 0;
      host_outstanding = 0;
      host_presented = 0;
      host_acks = 0;
      ack_grace_until = 0;
      mute_grace_until = 0;
      reset_done = 0;
      zone_kinds = 10;
    endfunction

    // SAMPLE SIDE, ONCE PER CYCLE
    function void step_cycle();
      bit strobe_now;
      bit swapped;
      bit valid;
      logic [15:0] sample_i;
      logic [15:0] sample_q;
      cycle++;
      for (int n = 0; n < CHANNELS; n++) begin
        scoreboard.check_output(cycle, n, pins.out_valid[n], pins.out_i[n], pins.out_q[n]);
      end

      strobe_now = strobe_request || (strobe_period > 0 && cycle % strobe_period == 0 && !arm_in_flight);
      strobe_request = 0;
      if (strobe_now && arm_in_flight) begin
        fail($sformatf("cycle %0d: bench strobed while an arm request was in flight", cycle));
      end
      swapped = strobe_now && sequencer.armed;
      sequencer.cycle(strobe_now);
      pages.store(cycle, sequencer, swapped);
      pins.frame_strobe = strobe_now;

      for (int n = 0; n < CHANNELS; n++) begin
        generator[n].next(rng, scoreboard.channels[n], sequencer.active, valid, sample_i, sample_q);
        pins.in_valid[n] = valid;
        pins.in_i[n] = sample_i;
        pins.in_q[n] = sample_q;
        scoreboard.record_input(cycle, n, valid, sample_i, sample_q, sequencer.active);
      end
    endfunction

    // REGISTER MONITOR
    function void monitor_register();
      reg_cycle++;
      if (pins.reg_ack === 1'b1 && pins.reg_rst_n === 1'b1) begin
        if (!host_outstanding || reg_cycle < host_presented + 2) begin
          if (reg_cycle > ack_grace_until) begin
            fail($sformatf("cycle %0d: reg_ack with no request outstanding", cycle));
          end
        end else begin
          host_acks++;
          if (host_acks > 1) begin
            fail($sformatf("cycle %0d: second reg_ack for one request", cycle));
          end
        end
      end
      check_alarm_pins();
    endfunction

    // pa_mute and alarm follow the main domain's trip state
    function void check_alarm_pins();
      bit any_alarm;
      bit alarm_known;
      if (!scoreboard.checking || cycle < mute_grace_until) begin
        return;
      end
      any_alarm = 0;
      alarm_known = 1;
      for (int n = 0; n < CHANNELS; n++) begin
        if (scoreboard.trip_stable(n, cycle, cycle)) begin
          if (pins.pa_mute[n] !== scoreboard.peaks[n].tripped) begin
            fail($sformatf("cycle %0d: pa_mute[%0d] is %0b, channel tripped %0b", cycle, n, pins.pa_mute[n],
                           scoreboard.peaks[n].tripped));
          end
          any_alarm |= scoreboard.peaks[n].tripped;
        end else begin
          alarm_known = 0;
        end
      end
      if (alarm_known && pins.alarm !== any_alarm) begin
        fail($sformatf("cycle %0d: alarm is %0b, expected %0b", cycle, pins.alarm, any_alarm));
      end
    endfunction

    // REGISTER HOST
    task reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input int limit,
                      output bit acked, output logic [31:0] rdata, output bit error,
                      output longint requested, output longint acknowledged);
      acked = 0;
      rdata = '0;
      error = 0;
      acknowledged = 0;
      while (pins.reg_rst_n !== 1'b1) begin
        @(negedge pins.reg_clk);
      end
      pins.reg_req = 1;
      pins.reg_write = write;
      pins.reg_addr = address;
      pins.reg_wdata = data;
      host_outstanding = 1;
      host_presented = reg_cycle;
      host_acks = 0;
      requested = cycle;
      for (int k = 0; k < limit; k++) begin
        @(negedge pins.reg_clk);
        if (pins.reg_rst_n !== 1'b1) begin
          break;
        end
        if (pins.reg_ack === 1'b1) begin
          acked = 1;
          rdata = pins.reg_rdata;
          error = pins.reg_error;
          acknowledged = cycle;
          break;
        end
      end
      if (acked) begin
        @(negedge pins.reg_clk);
      end
      pins.reg_req = 0;
      pins.reg_write = rng.chance(50);
      pins.reg_addr = rng.word32();
      pins.reg_wdata = rng.word32();
      host_outstanding = 0;
    endtask

    task reg_idle(int count);
      repeat (count) begin
        @(negedge pins.reg_clk);
      end
    endtask

    task wait_cycles(int count);
      repeat (count) begin
        @(negedge pins.clk);
      end
    endtask

    // Work done at the request, before the register port can act
    function void before_access(bit write, logic [11:0] address, logic [31:0] data);
      if (!write) begin
        return;
      end
      if (address == ADDRESS_CHAN_ENABLE) begin
        scoreboard.request_enable(data[7:0], cycle);
      end else if (address == ADDRESS_ALARM) begin
        scoreboard.request_clear(data[7:0], cycle);
      end else if (address >= ADDRESS_THRESH && address < ADDRESS_THRESH + CHANNELS) begin
        scoreboard.request_threshold(int'(address - ADDRESS_THRESH), int'(data[14:0]), cycle);
      end else if (address == ADDRESS_PAGE_ARM) begin
        arm_in_flight = 1;
      end
    endfunction

    function void expect_outcome(string name, bit error, bit refused_possible, bit taken_possible,
                                 longint requested, longint acknowledged);
      if (error && !refused_possible) begin
        fail($sformatf("%s refused between cycles %0d and %0d, where it must be carried out", name, requested, acknowledged));
      end
      if (!error && !taken_possible) begin
        fail($sformatf("%s carried out between cycles %0d and %0d, where it must be refused", name, requested, acknowledged));
      end
    endfunction

    // The specification's answer to one completed request, and its effect on the models
    function void after_access(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] rdata, bit error,
                               longint requested, longint acknowledged);
      string name;
      int n;
      int page;
      bit refused_possible;
      bit taken_possible;
      int lower;
      int upper;
      name = write ? "write" : "read";
      name = $sformatf("%s 0x%03h (data 0x%08h)", name, address, data);
      if ((write || error) && rdata != 0) begin
        fail($sformatf("%s: reg_rdata 0x%08h, expected zero", name, rdata));
      end

      if (address == ADDRESS_ID) begin
        expect_outcome(name, error, write, !write, requested, acknowledged);
        if (!write && rdata != ID_VALUE) begin
          fail($sformatf("%s: ID reads 0x%08h", name, rdata));
        end
      end else if (address == ADDRESS_CHAN_ENABLE) begin
        expect_outcome(name, error, 0, 1, requested, acknowledged);
        if (write) begin
          scoreboard.acknowledge_enable(acknowledged);
        end else if (rdata != {24'd0, scoreboard.requested}) begin
          fail($sformatf("%s: CHAN_ENABLE reads 0x%08h, expected 0x%02h", name, rdata, scoreboard.requested));
        end
      end else if (address == ADDRESS_CHAN_STATUS) begin
        expect_outcome(name, error, write, !write, requested, acknowledged);
        if (!write) begin
          if (rdata[31:16] != 0) begin
            fail($sformatf("%s: CHAN_STATUS reads 0x%08h, write_dropped or unused bits set", name, rdata));
          end
          for (int k = 0; k < CHANNELS; k++) begin
            if (scoreboard.channel_stable(k, requested) && (rdata[k] != scoreboard.passing[k] || rdata[8 + k] != scoreboard.passing[k])) begin
              fail($sformatf("%s: CHAN_STATUS 0x%08h, channel %0d should be enabled and running: %0b", name, rdata, k,
                             scoreboard.passing[k]));
            end
          end
        end
      end else if (address == ADDRESS_PAGE_STATUS) begin
        expect_outcome(name, error, write, !write, requested, acknowledged);
        if (!write && !pages.maybe_status(requested, acknowledged, rdata)) begin
          fail($sformatf("%s: PAGE_STATUS 0x%08h between cycles %0d and %0d, expected 0x%08h", name, rdata, requested,
                         acknowledged, sequencer.page_status()));
        end
      end else if (address == ADDRESS_PAGE_ARM) begin
        if (write) begin
          page = int'(data[1:0]);
          refused_possible = pages.maybe_arm_refused(requested, acknowledged, page);
          taken_possible = pages.maybe_arm_taken(requested, acknowledged, page);
          expect_outcome(name, error, refused_possible, taken_possible, requested, acknowledged);
          if (!error) begin
            sequencer.arm(page);
            if (acknowledged < pages.last_swap + GUARD_CYCLES) begin
              fail($sformatf("%s: armed at cycle %0d, before the guard of the swap at cycle %0d ended", name, acknowledged,
                             pages.last_swap));
            end
          end
          arm_in_flight = 0;
        end else begin
          expect_outcome(name, error, 0, 1, requested, acknowledged);
        end
      end else if (address == ADDRESS_LINK_ADDR) begin
        if (write) begin
          page = page_of_word(data[8:0]);
          refused_possible = pages.maybe_in_use(requested, acknowledged, page);
          taken_possible = pages.maybe_free(requested, acknowledged, page);
          expect_outcome(name, error, refused_possible, taken_possible, requested, acknowledged);
          if (!error) begin
            link.address(data);
          end
        end else begin
          expect_outcome(name, error, 0, 1, requested, acknowledged);
        end
      end else if (address == ADDRESS_LINK_DATA_LO) begin
        expect_outcome(name, error, 0, 1, requested, acknowledged);
        if (write) begin
          link.data_low = data;
          data_low_known = 1;
        end else if (data_low_known && rdata != link.data_low) begin
          fail($sformatf("%s: LINK_DATA_LO reads 0x%08h, expected 0x%08h", name, rdata, link.data_low));
        end
      end else if (address == ADDRESS_LINK_DATA_HI) begin
        if (write) begin
          refused_possible = 0;
          taken_possible = 1;
          for (int k = 0; k < CHANNELS; k++) begin
            if (link.targets(k)) begin
              page = page_of_word(link.pointer[k]);
              refused_possible |= pages.maybe_in_use(requested, acknowledged, page);
              taken_possible &= pages.maybe_free(requested, acknowledged, page);
            end
          end
          expect_outcome(name, error, refused_possible, taken_possible, requested, acknowledged);
          if (!error) begin
            link.data(data, scoreboard.channels);
          end
        end else begin
          expect_outcome(name, error, 0, 1, requested, acknowledged);
        end
      end else if (address == ADDRESS_ALARM) begin
        expect_outcome(name, error, 0, 1, requested, acknowledged);
        if (write) begin
          scoreboard.acknowledge_clear(data[7:0], acknowledged);
        end else begin
          if (rdata[31:8] != 0) begin
            fail($sformatf("%s: ALARM reads 0x%08h", name, rdata));
          end
          for (int k = 0; k < CHANNELS; k++) begin
            if (scoreboard.trip_stable(k, requested, acknowledged) && rdata[k] != scoreboard.peaks[k].tripped) begin
              fail($sformatf("%s: ALARM 0x%08h, channel %0d tripped %0b", name, rdata, k, scoreboard.peaks[k].tripped));
            end
          end
        end
      end else if (address >= ADDRESS_PEAK && address < ADDRESS_PEAK + CHANNELS) begin
        n = int'(address - ADDRESS_PEAK);
        expect_outcome(name, error, write, !write, requested, acknowledged);
        if (!write) begin
          scoreboard.peak_bounds(n, requested, acknowledged, lower, upper);
          if (scoreboard.reset_settled && (int'(rdata) < lower || int'(rdata) > upper)) begin
            fail($sformatf("%s: PEAK%0d reads %0d, expected %0d to %0d", name, n, rdata, lower, upper));
          end
        end
      end else if (address >= ADDRESS_THRESH && address < ADDRESS_THRESH + CHANNELS) begin
        n = int'(address - ADDRESS_THRESH);
        expect_outcome(name, error, 0, 1, requested, acknowledged);
        if (write) begin
          scoreboard.acknowledge_threshold(n, acknowledged);
        end else if (rdata != 32'(scoreboard.peaks[n].threshold)) begin
          fail($sformatf("%s: THRESH%0d reads 0x%08h, expected 0x%08h", name, n, rdata, scoreboard.peaks[n].threshold));
        end
      end else begin
        expect_outcome(name, error, 1, 0, requested, acknowledged);
      end
    endfunction

    task access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata,
                output bit error);
      bit acked;
      longint requested;
      longint acknowledged;
      while (pins.reg_rst_n !== 1'b1) begin
        @(negedge pins.reg_clk);
      end
      before_access(write, address, data);
      reg_transfer(write, address, data, 2000, acked, rdata, error, requested, acknowledged);
      if (!acked) begin
        fail($sformatf("cycle %0d: request 0x%03h (write %0b) got no acknowledge", cycle, address, write));
        arm_in_flight = 0;
        return;
      end
      after_access(write, address, data, rdata, error, requested, acknowledged);
    endtask

    task write_register(logic [11:0] address, logic [31:0] data);
      logic [31:0] rdata;
      bit error;
      access(1, address, data, rdata, error);
    endtask

    task write_expect(logic [11:0] address, logic [31:0] data, bit expected_error);
      logic [31:0] rdata;
      bit error;
      access(1, address, data, rdata, error);
      if (error && !expected_error) begin
        fail($sformatf("cycle %0d: write 0x%03h data 0x%08h was refused", cycle, address, data));
      end
      if (!error && expected_error) begin
        fail($sformatf("cycle %0d: write 0x%03h data 0x%08h was carried out, expected a refusal", cycle, address, data));
      end
    endtask

    task read_register(logic [11:0] address, output logic [31:0] rdata);
      bit error;
      access(0, address, 32'd0, rdata, error);
    endtask

    task read_expect(logic [11:0] address, logic [31:0] expected);
      logic [31:0] rdata;
      bit error;
      access(0, address, 32'd0, rdata, error);
      if (rdata != expected || error) begin
        fail($sformatf("cycle %0d: read 0x%03h gave 0x%08h error %0b, expected 0x%08h", cycle, address, rdata, error, expected));
      end
    endtask

    // CONFIGURATION THROUGH THE WRITE LINK
    task link_address(int word, bit broadcast, int channel);
      write_expect(ADDRESS_LINK_ADDR, {7'd0, broadcast, 5'd0, 3'(channel), 7'd0, 9'(word)}, 0);
    endtask

    task link_data(logic [63:0] value);
      write_expect(ADDRESS_LINK_DATA_LO, value[31:0], 0);
      write_expect(ADDRESS_LINK_DATA_HI, value[63:32], 0);
    endtask

    // A whole page: thresholds after the profile, and a set for every region
    task load_page(int page, threshold_profile_t profile, tap_style_t style, bit broadcast, int channel);
      int thresholds [THRESHOLDS];
      logic [127:0] bits;
      make_thresholds(rng, profile, thresholds);
      link_address(page << 6, broadcast, channel);
      for (int r = 0; r < REGIONS; r++) begin
        bits = make_set(rng, style, region_low(thresholds, r), region_high(thresholds, r), zone_kinds);
        link_data(bits[63:0]);
        link_data(bits[127:64]);
      end
      link_address(9'h100 | (page << 5), broadcast, channel);
      for (int k = 0; k < THRESHOLDS; k++) begin
        link_data({rng.word32(), 8'(rng.below(256)), 24'(thresholds[k])});
      end
      // Index 31 is no threshold and must be ignored
      link_data(rng.word64());
    endtask

    // Rewrites some regions of a page on each channel alone
    task vary_channels(int page, int count, tap_style_t style);
      int region;
      int thresholds [THRESHOLDS];
      logic [127:0] bits;
      for (int n = 0; n < CHANNELS; n++) begin
        for (int k = 0; k < THRESHOLDS; k++) begin
          thresholds[k] = int'(scoreboard.channels[n].thresholds[page][k]);
        end
        for (int j = 0; j < count; j++) begin
          region = rng.below(REGIONS);
          bits = make_set(rng, style, region_low(thresholds, region), region_high(thresholds, region), zone_kinds);
          link_address((page << 6) | (region << 1), 0, n);
          link_data(bits[63:0]);
          link_data(bits[127:64]);
        end
      end
    endtask

    // PAGES AND CHANNELS
    task strobe();
      @(negedge pins.clk);
      strobe_request = 1;
      @(negedge pins.clk);
    endtask

    task arm_and_swap(int page);
      write_expect(ADDRESS_PAGE_ARM, 32'(page), 0);
      reg_idle(rng.below(3));
      strobe();
    endtask

    task set_valid(valid_mode_t mode, amplitude_mode_t amplitude);
      for (int n = 0; n < CHANNELS; n++) begin
        generator[n].valid_mode = mode;
        generator[n].amplitude_mode = amplitude;
      end
    endtask

    task enable_channels(logic [7:0] mask);
      write_register(ADDRESS_CHAN_ENABLE, {24'd0, mask});
    endtask

    // Waits for a start or a drain to finish and checks the status register
    task settle_channels(logic [7:0] mask);
      logic [31:0] value;
      wait_cycles(PIN_LATENCY + DRAIN_CYCLES + START_CYCLES + 24);
      read_register(ADDRESS_CHAN_STATUS, value);
      if (value != {16'd0, mask, mask}) begin
        fail($sformatf("cycle %0d: CHAN_STATUS 0x%08h, expected 0x%08h", cycle, value, {16'd0, mask, mask}));
      end
    endtask

    // RESETS
    task main_reset_start();
      #(rng.range(1, 800) * 0.001);
      pins.rst_n = 0;
      scoreboard.main_reset(cycle + 1);
      sequencer.reset();
      link.reset();
      pages.forget_swap();
      data_low_known = 0;
      mute_grace_until = cycle + MAIN_RESET_CYCLES + MUTE_SLACK;
    endtask

    task main_reset_end();
      pins.rst_n = 1;
      mute_grace_until = cycle + MUTE_SLACK;
    endtask

    task main_reset_pulse(int cycles);
      main_reset_start();
      #(clk_period_ns * cycles);
      main_reset_end();
    endtask

    task register_reset_pulse(int cycles);
      #(rng.range(1, 3900) * 0.001);
      pins.reg_rst_n = 0;
      ack_grace_until = reg_cycle + 3;
      data_low_known = 0;
      #(reg_period_ns * cycles);
      pins.reg_rst_n = 1;
    endtask

    // Power-on: both resets, then the checks start
    task power_on();
      pins.rst_n = 0;
      pins.reg_rst_n = 0;
      #(reg_period_ns * 6);
      pins.reg_rst_n = 1;
      pins.rst_n = 1;
      wait_cycles(4);
      sequencer.reset();
      scoreboard.settle_reset(cycle);
      scoreboard.checking = 1;
      reg_idle(2);
    endtask

    // FIGURES
    task measure_latency(output int latency);
      longint start;
      for (int n = 0; n < CHANNELS; n++) begin
        scoreboard.first_valid_out[n] = -1;
      end
      @(negedge pins.clk);
      start = cycle + 1;
      for (int n = 0; n < CHANNELS; n++) begin
        generator[n].valid_mode = VALID_ALWAYS;
      end
      wait_cycles(LATENCY_LIMIT + 8);
      latency = -1;
      for (int n = 0; n < CHANNELS; n++) begin
        int seen;
        seen = scoreboard.first_valid_out[n] < 0 ? 999 : int'(scoreboard.first_valid_out[n] - start);
        if (n == 0) begin
          latency = seen;
        end else if (seen != latency) begin
          fail($sformatf("latency of channel %0d is %0d cycles, channel 0 has %0d", n, seen, latency));
        end
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d cycles exceeds the limit of %0d", latency, LATENCY_LIMIT));
      end
      if (latency != PIN_LATENCY) begin
        fail($sformatf("latency %0d cycles, the specification gives %0d", latency, PIN_LATENCY));
      end
    endtask

    task finish_test();
      logic [31:0] value;
      read_register(ADDRESS_CHAN_STATUS, value);
      if (value[23:16] != 0) begin
        fail($sformatf("write_dropped set on channels 0x%02h", value[23:16]));
      end
      for (int n = 0; n < CHANNELS; n++) begin
        $display("channel %0d: %0d outputs checked, %0d valid, %0d trips", n, scoreboard.checked[n], scoreboard.valid_seen[n],
                 scoreboard.trips[n]);
      end
      for (int n = 0; n < CHANNELS; n++) begin
        if (scoreboard.valid_checked[n] > 400 && scoreboard.nonzero[n] * 2 < scoreboard.valid_checked[n]) begin
          fail($sformatf("channel %0d: only %0d of %0d valid samples are nonzero, the stimulus proves little", n,
                         scoreboard.nonzero[n], scoreboard.valid_checked[n]));
        end
      end
      if (scoreboard.unmuted_in_reset > 0) begin
        $display("NOTE: %0d samples of tripped channels left unmuted during main resets", scoreboard.unmuted_in_reset);
      end
      $display("test %s: %0d cycles, %0d errors", test_name, cycle, error_count);
    endtask

    virtual task run_test();
      fail($sformatf("no test named %s", test_name));
    endtask
  endclass

endpackage
