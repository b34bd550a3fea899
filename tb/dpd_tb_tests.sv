package dpd_tb_tests_pkg;
  import dpd_ref_pkg::*;
  import dpd_tb_pkg::*;
  import dpd_tb_env_pkg::*;

  class dpd_tests extends dpd_environment;

    function new(virtual dpd_pins pins_handle, real clock_period, longint unsigned random_seed, string name);
      super.new(pins_handle, clock_period, random_seed, name);
    endfunction

    // SHARED STEPS
    task write_set(int page, int region, logic [127:0] bits, bit broadcast, int channel);
      link_address((page << 6) | (region << 1), broadcast, channel);
      link_data(bits[63:0]);
      link_data(bits[127:64]);
    endtask

    // Every region of a page: c0 = 1.0, no other tap, offset (4, 0), no blend. Half 0 and half 1
    // share the low data word, so each beat costs one register write.
    task write_identity_sets(int page);
      link_address(page << 6, 1, 0);
      write_expect(ADDRESS_LINK_DATA_LO, 32'h0000_0400, 0);
      for (int r = 0; r < REGIONS; r++) begin
        write_expect(ADDRESS_LINK_DATA_HI, {16'(rng.word32()), 16'h0000}, 0);
        write_expect(ADDRESS_LINK_DATA_HI, {12'(rng.word32()), 12'hFFF, 8'h00}, 0);
      end
    endtask

    // Every region of a page with an offset of its own, small taps and no blend, so that a sample
    // that changes region changes its output. Half 0 and half 1 share the low data word.
    task write_distinct_sets(int page);
      logic [31:0] low;
      logic [3:0] tap_high;
      int offsets [$];
      int pick;
      low = {8'(rng.range(-100, 100)), 12'(rng.range(-64, 64)), 12'(rng.range(-64, 64))};
      tap_high = low[31] ? 4'hF : 4'h0;
      for (int value = -80; value <= 80; value++) begin
        offsets.push_back(value);
      end
      link_address(page << 6, 1, 0);
      write_expect(ADDRESS_LINK_DATA_LO, low, 0);
      for (int r = 0; r < REGIONS; r++) begin
        pick = rng.below(offsets.size());
        write_expect(ADDRESS_LINK_DATA_HI, {16'(rng.word32()), 12'(rng.range(-64, 64)), tap_high}, 0);
        write_expect(ADDRESS_LINK_DATA_HI, {12'(rng.word32()), 12'hFFF, 8'(offsets[pick])}, 0);
        offsets.delete(pick);
      end
    endtask

    // Pages of the mask, none written while in use, then the final page made active
    task load_pages(logic [3:0] mask, tap_style_t style, int variations, int final_page);
      threshold_profile_t profiles [PAGES];
      tap_style_t page_style;
      int first;
      profiles = '{PROFILE_RADIUS, PROFILE_RANDOM, PROFILE_LOW, PROFILE_HIGH};
      first = sequencer.active;
      for (int k = 0; k < PAGES + 1; k++) begin
        int page;
        page = (first + 1 + k) % PAGES;
        if (k == PAGES - 1 && mask[page]) begin
          arm_and_swap((page + 1) % PAGES);
          wait_cycles(GUARD_CYCLES + GUARD_SLACK + 4);
        end
        if (k < PAGES && mask[page]) begin
          page_style = page % 2 == 0 || style == TAPS_IDENTITY ? style : TAPS_MEMORY;
          load_page(page, profiles[page], page_style, 1, 0);
          if (variations > 0) begin
            vary_channels(page, variations, page_style);
          end
        end
      end
      if (final_page != sequencer.active) begin
        arm_and_swap(final_page);
      end
      wait_cycles(GUARD_CYCLES + GUARD_SLACK + 4);
    endtask

    function int other_page(int page, logic [3:0] mask);
      for (int k = 1; k < PAGES; k++) begin
        if (mask[(page + k) % PAGES]) begin
          return (page + k) % PAGES;
        end
      end
      return page;
    endfunction

    task start_traffic(logic [7:0] mask);
      enable_channels(mask);
      settle_channels(mask);
    endtask

    function int free_page(int avoid_a, int avoid_b, int avoid_c);
      for (int k = 0; k < PAGES; k++) begin
        int page;
        page = (avoid_a + 1 + k) % PAGES;
        if (page != avoid_a && page != avoid_b && page != avoid_c) begin
          return page;
        end
      end
      return -1;
    endfunction

    function int next_page(int page);
      return (page + 1) % PAGES;
    endfunction

    // WORKLOAD: all channels, valid every cycle, pages swapped under load
    task test_workload();
      int latency;
      longint window_start;
      longint counts [CHANNELS];
      longint window;
      real lowest;
      load_pages(4'b0110, TAPS_RANDOM, 1, 1);
      for (int n = 0; n < CHANNELS; n++) begin
        generator[n].valid_mode = VALID_NONE;
        generator[n].amplitude_mode = n % 2 == 0 ? AMPLITUDE_FULL : AMPLITUDE_ZONES;
      end
      start_traffic(8'hFF);
      measure_latency(latency);
      $display("FIGURE latency_cycles %0d", latency);

      strobe_period = 509;
      window_start = cycle;
      $display("FIGURE window_start_ns %0.1f", $realtime);
      for (int n = 0; n < CHANNELS; n++) begin
        counts[n] = scoreboard.valid_seen[n];
      end
      for (int k = 0; k < 7; k++) begin
        wait_cycles(1200);
        arm_and_swap(other_page(sequencer.active, 4'b0110));
      end
      wait_cycles(1000);
      window = cycle - window_start;
      $display("FIGURE window_end_ns %0.1f", $realtime);
      lowest = 2.0;
      for (int n = 0; n < CHANNELS; n++) begin
        real rate;
        rate = real'(scoreboard.valid_seen[n] - counts[n]) / real'(window);
        if (rate < lowest) begin
          lowest = rate;
        end
      end
      $display("FIGURE samples_per_cycle %0.4f", lowest);
      if (lowest < 1.0) begin
        fail($sformatf("lowest channel gives %0.4f valid outputs per cycle under a full load", lowest));
      end
      strobe_period = 0;
    endtask

    // REGIONS: every region and blend zone of every page, zones at low and high magnitudes
    task test_regions();
      logic [127:0] bits;
      coefficient_set_t set;
      int missing;
      zone_kinds = 7;
      load_pages(4'b1111, TAPS_MEMORY, 0, 1);
      vary_channels(0, 1, TAPS_MEMORY);
      vary_channels(2, 1, TAPS_MEMORY);
      // Region 31 never blends, whatever its zone says
      for (int p = 2; p < PAGES; p++) begin
        bits = scoreboard.channels[0].set_bits(p, REGIONS - 1);
        set = unpack_set(bits);
        set.start = 0;
        set.scale = 4095;
        write_set(p, REGIONS - 1, pack_set(set), 1, 0);
      end
      set_valid(VALID_NONE, AMPLITUDE_ZONES);
      start_traffic(8'hFF);
      set_valid(VALID_ALWAYS, AMPLITUDE_ZONES);
      for (int k = 0; k < PAGES; k++) begin
        if (k > 0) begin
          arm_and_swap(next_page(sequencer.active));
        end
        wait_cycles(1400);
      end

      missing = 0;
      for (int p = 0; p < PAGES; p++) begin
        int total [3];
        total = '{0, 0, 0};
        for (int r = 0; r < REGIONS; r++) begin
          for (int z = 0; z < 3; z++) begin
            total[z] += scoreboard.hits[p][r][z];
          end
        end
        $display("coverage: page %0d has %0d samples without blend, %0d inside a zone, %0d saturated", p, total[0], total[1],
                 total[2]);
      end
      for (int p = 0; p < PAGES; p++) begin
        for (int r = 0; r < REGIONS; r++) begin
          if (scoreboard.hits[p][r][0] + scoreboard.hits[p][r][1] + scoreboard.hits[p][r][2] == 0) begin
            fail($sformatf("coverage: page %0d region %0d never reached", p, r));
            missing++;
          end else if (r < REGIONS - 1 && scoreboard.hits[p][r][1] == 0) begin
            fail($sformatf("coverage: page %0d region %0d never inside its blend zone", p, r));
            missing++;
          end
        end
        if (scoreboard.hits[p][REGIONS - 1][1] + scoreboard.hits[p][REGIONS - 1][2] != 0) begin
          fail($sformatf("coverage: page %0d region 31 counted with a nonzero weight", p));
        end
      end
      if (scoreboard.low_saturated == 0 || scoreboard.high_saturated == 0) begin
        fail($sformatf("coverage: saturated weight at low magnitudes %0d times, at high magnitudes %0d times",
                       scoreboard.low_saturated, scoreboard.high_saturated));
      end
      $display("coverage: %0d region or zone gaps, saturated weight %0d low and %0d high", missing, scoreboard.low_saturated,
               scoreboard.high_saturated);
    endtask

    // EMPTY CYCLES: zero samples in the filter history, zero data with valid low
    task test_gaps();
      int single;
      int longer;
      load_pages(4'b0010, TAPS_MEMORY, 2, 1);
      set_valid(VALID_NONE, AMPLITUDE_FULL);
      start_traffic(8'hFF);
      set_valid(VALID_GAPS, AMPLITUDE_FULL);
      for (int n = 1; n < CHANNELS; n += 2) begin
        generator[n].amplitude_mode = AMPLITUDE_ZONES;
      end
      single = 0;
      longer = 0;
      for (int k = 0; k < 4000; k++) begin
        @(negedge pins.clk);
        if (!pins.in_valid[0] && generator[0].run_left == 0) begin
          single++;
        end
      end
      set_valid(VALID_RANDOM, AMPLITUDE_FULL);
      for (int n = 0; n < CHANNELS; n++) begin
        generator[n].valid_percent = 20 + 10 * n;
      end
      wait_cycles(1500);
      // Single empty cycles at every spacing
      set_valid(VALID_ALWAYS, AMPLITUDE_FULL);
      for (int spacing = 1; spacing <= 6; spacing++) begin
        for (int k = 0; k < 24; k++) begin
          @(negedge pins.clk);
          for (int n = 0; n < CHANNELS; n++) begin
            generator[n].valid_mode = k % (spacing + 1) == spacing ? VALID_NONE : VALID_ALWAYS;
          end
        end
      end
      set_valid(VALID_ALWAYS, AMPLITUDE_FULL);
      wait_cycles(100);
      $display("gaps: channel 0 saw %0d gap ends", single);
    endtask

    // ENABLE: disable and enable in mid-stream, swap while disabled, write the old page and use it after enable
    task test_enable();
      logic [127:0] bits;
      int thresholds [THRESHOLDS];
      int region;
      load_pages(4'b0110, TAPS_MEMORY, 0, 1);
      set_valid(VALID_ALWAYS, AMPLITUDE_FULL);
      for (int n = 1; n < CHANNELS; n += 2) begin
        generator[n].amplitude_mode = AMPLITUDE_ZONES;
      end
      start_traffic(8'hFF);
      wait_cycles(200);

      enable_channels(8'hFB);
      settle_channels(8'hFB);
      arm_and_swap(2);
      wait_cycles(GUARD_CYCLES + 40);

      // The old page, written while channel 2 is off, partly on channel 2 alone
      make_thresholds(rng, PROFILE_RADIUS, thresholds);
      link_address(9'h120, 1, 0);
      for (int k = 0; k < THRESHOLDS; k++) begin
        link_data({40'd0, 24'(thresholds[k])});
      end
      for (int k = 0; k < 12; k++) begin
        region = (k * 11 + 3) % REGIONS;
        bits = make_set(rng, TAPS_MEMORY, region_low(thresholds, region), region_high(thresholds, region));
        write_set(1, region, bits, k % 3 != 0, 2);
      end
      enable_channels(8'hFF);
      settle_channels(8'hFF);
      wait_cycles(200);
      arm_and_swap(1);
      wait_cycles(600);

      // An enable that finds the channel draining waits for the drain
      for (int k = 0; k < 10; k++) begin
        wait_cycles(rng.below(5));
        enable_channels(~(8'h01 << (k % 8)));
        enable_channels(8'hFF);
        wait_cycles(PIN_LATENCY + DRAIN_CYCLES + START_CYCLES + 16);
      end
      settle_channels(8'hFF);
      enable_channels(8'h00);
      settle_channels(8'h00);
      enable_channels(8'h5A);
      enable_channels(8'h5A);
      settle_channels(8'h5A);

      // Random masks, each change given time to finish
      for (int k = 0; k < 12; k++) begin
        logic [7:0] mask;
        mask = rng.below(256);
        enable_channels(mask);
        wait_cycles(rng.range(60, 140));
        if (k % 4 == 3) begin
          arm_and_swap(other_page(sequencer.active, 4'b0110));
        end
      end
      enable_channels(8'hFF);
      settle_channels(8'hFF);
      wait_cycles(200);
    endtask

    // PROTECTION: writes and arms against every protected page, writes around a strobe
    task strobe_at(longint target);
      fork
        begin
          while (cycle < target - 1) begin
            @(negedge pins.clk);
          end
          strobe_request = 1;
        end
      join_none
    endtask

    task wait_guard_free(int page);
      logic [31:0] rdata;
      bit error;
      int tries;
      tries = 0;
      do begin
        access(1, ADDRESS_LINK_ADDR, {7'd0, 1'b1, 15'd0, 9'((page << 6) | rng.below(64))}, rdata, error);
        tries++;
      end while (error && tries < 20);
      if (error) begin
        fail($sformatf("cycle %0d: page %0d still refused long after its swap", cycle, page));
      end
    endtask

    task test_protect();
      longint target;
      int active;
      int armed;
      int free;
      int word;
      int region;
      logic [127:0] bits;
      logic [15:0] sample_i;
      logic [15:0] sample_q;
      int value;
      int weight;
      coefficient_set_t set;
      load_pages(4'b1111, TAPS_MEMORY, 0, 0);
      set_valid(VALID_ALWAYS, AMPLITUDE_ZONES);
      start_traffic(8'hFF);

      // Address beats against every page, nothing armed
      for (int p = 0; p < PAGES; p++) begin
        write_expect(ADDRESS_LINK_ADDR, 32'((p << 6) | rng.below(64)), p == 0);
        write_expect(ADDRESS_LINK_ADDR, 32'(9'h100 | (p << 5) | rng.below(32)), p == 0);
      end
      write_expect(ADDRESS_LINK_ADDR, 32'(9'h180 | rng.below(128)), 0);
      link_data(rng.word64());

      // Arm rules
      write_expect(ADDRESS_PAGE_ARM, 32'd0, 1);
      write_expect(ADDRESS_PAGE_ARM, 32'd3, 0);
      write_expect(ADDRESS_PAGE_ARM, 32'd3, 1);
      write_expect(ADDRESS_PAGE_ARM, 32'd1, 1);
      write_expect(ADDRESS_PAGE_ARM, 32'd0, 1);
      read_register(ADDRESS_PAGE_STATUS, value);
      for (int p = 0; p < PAGES; p++) begin
        write_expect(ADDRESS_LINK_ADDR, 32'((p << 6) | rng.below(64)), p == 0 || p == 3);
        write_expect(ADDRESS_LINK_ADDR, 32'(9'h100 | (p << 5) | rng.below(32)), p == 0 || p == 3);
      end

      // Pointers that advance into a page in use
      write_expect(ADDRESS_LINK_ADDR, 32'h0BE | 32'h0100_0000, 0);
      write_expect(ADDRESS_LINK_DATA_LO, rng.word32(), 0);
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 0);
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 0);
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 1);
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 1);
      write_expect(ADDRESS_LINK_ADDR, 32'h15E | 32'h0100_0000, 0);
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 0);
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 0);
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 1);
      write_expect(ADDRESS_LINK_ADDR, 32'h1FE | 32'h0005_0000, 0);
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 0);
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 0);
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 1);

      // Each channel's own pointer, into the active page and into the armed one
      for (int n = 0; n < CHANNELS; n++) begin
        write_expect(ADDRESS_LINK_ADDR, (n % 2 == 0 ? 32'h1FF : 32'h0BF) | 32'(n << 16), 0);
        write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 0);
        write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 1);
      end

      // One channel alone
      write_expect(ADDRESS_LINK_ADDR, 32'h0080 | 32'h0005_0000, 0);
      link_data(rng.word64());
      link_data(rng.word64());

      strobe();
      wait_guard_free(0);

      // A data beat in each cycle around a strobe, to the page being armed
      for (int offset = -3; offset <= 30; offset++) begin
        active = sequencer.active;
        armed = free_page(active, active, active);
        word = offset % 2 == 0 ? (armed << 6) | rng.below(64) : 9'h100 | (armed << 5) | rng.below(32);
        write_expect(ADDRESS_LINK_ADDR, {7'd0, 1'b1, 15'd0, 9'(word)}, 0);
        write_expect(ADDRESS_PAGE_ARM, 32'(armed), 0);
        write_expect(ADDRESS_LINK_DATA_LO, rng.word32(), 0);
        if (offset < 0) begin
          strobe();
          wait_cycles(-offset - 1);
          write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 1);
        end else begin
          @(negedge pins.reg_clk);
          target = cycle + offset;
          strobe_at(target);
          write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 1);
          while (cycle <= target) begin
            @(negedge pins.clk);
          end
        end
        // The third page stays writable, the old one after its guard
        if (offset % 4 == 0) begin
          read_register(ADDRESS_PAGE_STATUS, value);
          free = free_page(armed, active, armed);
          write_expect(ADDRESS_LINK_ADDR, {7'd0, 1'b1, 15'd0, 9'((free << 6) | rng.below(64))}, 0);
          link_data(rng.word64());
          wait_guard_free(active);
          link_data(rng.word64());
        end
      end

      // The guarded page may be armed again
      active = sequencer.active;
      armed = free_page(active, active, active);
      arm_and_swap(armed);
      write_expect(ADDRESS_PAGE_ARM, 32'(active), 0);
      strobe();
      wait_cycles(GUARD_CYCLES + 8);

      // The last beat to the far end of the chain, then an arm and a strobe at once
      active = sequencer.active;
      free = free_page(active, active, active);
      sample_i = rng.word32();
      sample_q = rng.word32();
      set = scoreboard.channels[6].sample_set(free, sample_i, sample_q, value, region, weight);
      generator[6].fixed_i = sample_i;
      generator[6].fixed_q = sample_q;
      generator[6].amplitude_mode = AMPLITUDE_FIXED;
      bits = make_set(rng, TAPS_MEMORY, 0, 1);
      write_set(free, region, bits, 0, 6);
      write_set(free, region < REGIONS - 1 ? region + 1 : region - 1, make_set(rng, TAPS_MEMORY, 0, 1), 0, 6);
      write_expect(ADDRESS_PAGE_ARM, 32'(free), 0);
      strobe();
      wait_cycles(60);
      generator[6].amplitude_mode = AMPLITUDE_ZONES;

      // Every page on every channel against the model
      for (int k = 0; k < PAGES; k++) begin
        wait_cycles(500);
        arm_and_swap(next_page(sequencer.active));
      end
      wait_cycles(500);
    endtask

    // REGISTER MAP AND ERRORS
    task test_registers();
      logic [31:0] value;
      bit error;
      logic [11:0] address;
      logic [11:0] unmapped [$];
      set_valid(VALID_RANDOM, AMPLITUDE_FULL);

      // Reset values
      read_expect(ADDRESS_ID, ID_VALUE);
      read_expect(ADDRESS_CHAN_ENABLE, 0);
      read_expect(ADDRESS_CHAN_STATUS, 0);
      read_expect(ADDRESS_PAGE_STATUS, 0);
      read_expect(ADDRESS_LINK_DATA_LO, link.data_low);
      read_expect(ADDRESS_ALARM, 0);
      for (int n = 0; n < CHANNELS; n++) begin
        read_expect(ADDRESS_PEAK + n, 0);
        read_expect(ADDRESS_THRESH + n, 32'h7FFF);
      end
      load_pages(4'b0001, TAPS_IDENTITY, 0, 0);
      start_traffic(8'h0F);

      // Write-only registers read as zero
      read_expect(ADDRESS_PAGE_ARM, 0);
      read_expect(ADDRESS_LINK_ADDR, 0);
      read_expect(ADDRESS_LINK_DATA_HI, 0);

      // Read-only registers refuse writes and keep their value
      write_expect(ADDRESS_ID, rng.word32(), 1);
      write_expect(ADDRESS_CHAN_STATUS, 32'hFFFF_FFFF, 1);
      write_expect(ADDRESS_PAGE_STATUS, 32'h0000_0003, 1);
      for (int n = 0; n < CHANNELS; n++) begin
        write_expect(ADDRESS_PEAK + n, rng.word32(), 1);
      end
      read_expect(ADDRESS_ID, ID_VALUE);
      read_expect(ADDRESS_CHAN_STATUS, 32'h0000_0F0F);
      read_register(ADDRESS_PAGE_STATUS, value);

      // Addresses not listed
      unmapped = '{12'h005, 12'h006, 12'h007, 12'h00B, 12'h00C, 12'h00F, 12'h011, 12'h01F, 12'h030, 12'h03F,
                   12'h040, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFF, 12'h021 + 12'h100, 12'h028 + 12'h800};
      for (int k = 0; k < 8; k++) begin
        address = rng.range(12'h030, 12'hFFF);
        unmapped.push_back(address);
      end
      foreach (unmapped[k]) begin
        access(0, unmapped[k], 32'd0, value, error);
        write_expect(unmapped[k], rng.word32(), 1);
      end
      read_expect(ADDRESS_CHAN_ENABLE, 32'h0F);
      for (int n = 0; n < CHANNELS; n++) begin
        read_expect(ADDRESS_THRESH + n, 32'h7FFF);
      end

      // Bits not listed
      write_register(ADDRESS_THRESH + 6, 32'hFFFF_8123);
      read_expect(ADDRESS_THRESH + 6, 32'h0000_0123);
      write_register(ADDRESS_THRESH + 6, 32'h0000_7FFF);
      write_register(ADDRESS_CHAN_ENABLE, 32'hFFFF_FF0F);
      read_expect(ADDRESS_CHAN_ENABLE, 32'h0F);
      write_register(ADDRESS_LINK_DATA_LO, 32'hA5C3_0F96);
      read_expect(ADDRESS_LINK_DATA_LO, 32'hA5C3_0F96);
      write_register(ADDRESS_ALARM, 32'hFFFF_FF00);
      read_expect(ADDRESS_ALARM, 0);

      // Arm against arm, arm of the active page
      write_expect(ADDRESS_PAGE_ARM, 32'd0, 1);
      write_expect(ADDRESS_PAGE_ARM, 32'hFFFF_FFFC, 1);
      write_expect(ADDRESS_PAGE_ARM, 32'd2, 0);
      write_expect(ADDRESS_PAGE_ARM, 32'd3, 1);
      write_expect(ADDRESS_PAGE_ARM, 32'd2, 1);
      read_register(ADDRESS_PAGE_STATUS, value);
      if (value[12:0] != 13'h0210) begin
        fail($sformatf("cycle %0d: PAGE_STATUS 0x%08h, expected page 2 armed over page 0", cycle, value));
      end
      write_register(ADDRESS_CHAN_ENABLE, 32'h0);
      settle_channels(8'h00);
      strobe();
      read_register(ADDRESS_PAGE_STATUS, value);
      write_expect(ADDRESS_PAGE_ARM, 32'd2, 1);
      write_expect(ADDRESS_PAGE_ARM, 32'd0, 0);
      strobe();
      wait_cycles(GUARD_CYCLES + 8);
      read_register(ADDRESS_PAGE_STATUS, value);
      if (value[12:0] != 0) begin
        fail($sformatf("cycle %0d: PAGE_STATUS 0x%08h, expected page 0 active, nothing armed or guarded", cycle, value));
      end

      // Back-to-back and scattered requests, with the answers of the model
      for (int k = 0; k < 100; k++) begin
        int pick;
        pick = rng.below(13);
        case (pick)
          0: access(0, ADDRESS_ID, 0, value, error);
          1: access(0, ADDRESS_PAGE_STATUS, 0, value, error);
          2: access(0, ADDRESS_CHAN_STATUS, 0, value, error);
          3: access(0, 12'(ADDRESS_THRESH + rng.below(8)), 0, value, error);
          4: access(1, 12'(ADDRESS_THRESH + 4 + rng.below(4)), rng.word32(), value, error);
          5: access(0, 12'(ADDRESS_PEAK + rng.below(8)), 0, value, error);
          6: access(rng.chance(50), 12'(rng.range(12'h030, 12'hFFF)), rng.word32(), value, error);
          7: access(1, ADDRESS_LINK_DATA_LO, rng.word32(), value, error);
          8: access(0, ADDRESS_LINK_DATA_LO, 0, value, error);
          9: access(1, ADDRESS_LINK_ADDR, rng.word32() & 32'h0107_01FF, value, error);
          10: access(0, ADDRESS_ALARM, 0, value, error);
          11: access(1, ADDRESS_LINK_DATA_HI, rng.word32(), value, error);
          default: access(1, ADDRESS_PAGE_ARM, rng.below(4), value, error);
        endcase
        if (rng.chance(30)) begin
          reg_idle(rng.range(1, 3));
        end
        if (rng.chance(10)) begin
          strobe();
        end
      end
    endtask

    // PEAK MONITOR: trip, mute, alarm, clear
    // Output level exactly target through the sets of write_identity_sets, which give y = x + (4, 0)
    function logic [31:0] level_sample(int target);
      int sample_i;
      int sample_q;
      int lowest_i;
      lowest_i = -target - 4 < -32768 ? -32768 : -target - 4;
      case (rng.below(4))
        0: begin
          sample_q = target;
          sample_i = rng.range(lowest_i, target - 4);
        end
        1: begin
          sample_q = target == 32767 && rng.chance(50) ? -32768 : -target;
          sample_i = rng.range(lowest_i, target - 4);
        end
        2: begin
          sample_i = target - 4;
          sample_q = rng.range(-target, target);
        end
        default: begin
          sample_i = -target - 4 < -32768 ? target - 4 : -target - 4;
          sample_q = rng.range(-target, target);
        end
      endcase
      return {16'(sample_q), 16'(sample_i)};
    endfunction

    task wait_queues();
      bit busy;
      do begin
        @(negedge pins.clk);
        busy = 0;
        for (int n = 0; n < CHANNELS; n++) begin
          busy |= generator[n].queued.size() > 0;
        end
      end while (busy);
      wait_cycles(PIN_LATENCY + 4);
    endtask

    task test_peak();
      logic [31:0] value;
      int limits [CHANNELS];
      load_pages(4'b0010, TAPS_IDENTITY, 0, 1);
      set_valid(VALID_ALWAYS, AMPLITUDE_SMALL);
      for (int n = 0; n < CHANNELS; n++) begin
        generator[n].small_limit = 1000;
      end
      start_traffic(8'hFF);
      for (int n = 0; n < CHANNELS; n++) begin
        write_register(ADDRESS_THRESH + n, 32'(3000 + 2000 * n));
      end
      wait_cycles(100);
      for (int n = 0; n < CHANNELS; n++) begin
        read_register(ADDRESS_PEAK + n, value);
      end

      // Trip the odd channels
      for (int n = 1; n < CHANNELS; n += 2) begin
        generator[n].small_limit = 20000;
      end
      wait_cycles(400);
      for (int n = 0; n < CHANNELS; n++) begin
        generator[n].small_limit = 1000;
      end
      wait_cycles(200);
      read_register(ADDRESS_ALARM, value);
      if (value[7:0] != 8'hAA) begin
        fail($sformatf("cycle %0d: ALARM 0x%08h after tripping the odd channels", cycle, value));
      end
      for (int n = 0; n < CHANNELS; n++) begin
        read_register(ADDRESS_PEAK + n, value);
      end

      // Clear two channels under quiet traffic
      write_register(ADDRESS_ALARM, 32'h0A);
      wait_cycles(200);
      read_register(ADDRESS_ALARM, value);
      if (value[7:0] != 8'hA0) begin
        fail($sformatf("cycle %0d: ALARM 0x%08h after clearing channels 1 and 3", cycle, value));
      end
      read_register(ADDRESS_PEAK + 1, value);
      read_register(ADDRESS_PEAK + 3, value);

      // A clear under traffic that trips again: the new trip wins
      generator[5].small_limit = 30000;
      wait_cycles(50);
      write_register(ADDRESS_ALARM, 32'h20);
      wait_cycles(100);
      read_register(ADDRESS_ALARM, value);
      if (value[5] != 1) begin
        fail($sformatf("cycle %0d: ALARM 0x%08h, channel 5 should have tripped again", cycle, value));
      end
      generator[5].small_limit = 1000;

      // Full-scale outputs do not exceed 32767
      write_register(ADDRESS_THRESH + 6, 32'h7FFF);
      generator[6].amplitude_mode = AMPLITUDE_EXTREME;
      wait_cycles(300);
      read_register(ADDRESS_PEAK + 6, value);
      read_register(ADDRESS_ALARM, value);
      if (value[6] != 0) begin
        fail($sformatf("cycle %0d: channel 6 tripped at the full-scale threshold", cycle));
      end
      write_register(ADDRESS_THRESH + 6, 32'd32766);
      wait_cycles(200);
      read_register(ADDRESS_ALARM, value);
      if (value[6] != 1) begin
        fail($sformatf("cycle %0d: channel 6 did not trip above 32766", cycle));
      end
      generator[6].amplitude_mode = AMPLITUDE_SMALL;

      // A tripped channel stays muted while off, and clears
      enable_channels(8'h7F);
      settle_channels(8'h7F);
      wait_cycles(100);
      write_register(ADDRESS_ALARM, 32'hFF);
      wait_cycles(100);
      read_expect(ADDRESS_ALARM, 0);
      for (int n = 0; n < CHANNELS; n++) begin
        read_register(ADDRESS_PEAK + n, value);
      end
      enable_channels(8'hFF);
      settle_channels(8'hFF);

      // Random levels and thresholds under traffic
      for (int k = 0; k < 6; k++) begin
        for (int n = 0; n < CHANNELS; n++) begin
          generator[n].small_limit = rng.range(500, 32767);
        end
        wait_cycles(150);
        for (int n = 0; n < CHANNELS; n++) begin
          generator[n].small_limit = 200;
        end
        wait_cycles(40);
        read_register(ADDRESS_ALARM, value);
        read_register(ADDRESS_PEAK + rng.below(8), value);
        write_register(ADDRESS_ALARM, rng.below(256));
        wait_cycles(40);
      end

      // Levels exactly at the threshold and one above, every threshold bit at 0 and at 1
      write_identity_sets(2);
      arm_and_swap(2);
      for (int n = 0; n < CHANNELS; n++) begin
        generator[n].amplitude_mode = AMPLITUDE_QUEUE;
      end
      wait_cycles(PIN_LATENCY + 4);
      write_register(ADDRESS_ALARM, 32'hFF);
      wait_cycles(20);
      read_expect(ADDRESS_ALARM, 0);
      for (int round = 0; round < 3; round++) begin
        for (int n = 0; n < CHANNELS; n++) begin
          if (round == 1) begin
            limits[n] = ~limits[n] & 32'h7FFF;
          end else begin
            limits[n] = rng.range(1, 32766);
          end
          write_register(ADDRESS_THRESH + n, 32'(limits[n]));
          read_expect(ADDRESS_THRESH + n, 32'(limits[n]));
        end
        for (int n = 0; n < CHANNELS; n++) begin
          repeat (4) begin
            generator[n].queued.push_back(level_sample(limits[n]));
          end
        end
        wait_queues();
        read_expect(ADDRESS_ALARM, 0);
        for (int n = 0; n < CHANNELS; n++) begin
          generator[n].queued.push_back(level_sample(limits[n] + 1));
          generator[n].queued.push_back(level_sample(rng.range(0, limits[n])));
        end
        wait_queues();
        read_expect(ADDRESS_ALARM, 32'hFF);
        write_register(ADDRESS_ALARM, 32'hFF);
        wait_cycles(20);
        read_expect(ADDRESS_ALARM, 0);
      end
    endtask

    // MAIN RESET: reset values, pages survive, requests across it, no stale valid
    task test_main_reset();
      logic [31:0] value;
      bit acked;
      bit error;
      longint requested;
      longint acknowledged;
      longint released;
      int threshold;
      load_pages(4'b1111, TAPS_MEMORY, 0, 2);
      vary_channels(0, 1, TAPS_MEMORY);
      vary_channels(1, 1, TAPS_MEMORY);
      set_valid(VALID_ALWAYS, AMPLITUDE_ZONES);
      start_traffic(8'hFF);
      wait_cycles(200);
      write_register(ADDRESS_THRESH + 3, 32'd100);
      wait_cycles(100);

      // In mid-traffic with a swap armed and a channel tripped
      write_expect(ADDRESS_PAGE_ARM, 32'd1, 0);
      wait_cycles(rng.range(0, 20));
      main_reset_pulse(MAIN_RESET_CYCLES + rng.below(4));
      @(negedge pins.reg_clk);
      read_register(ADDRESS_PAGE_STATUS, value);
      if (value[12:0] != 0) begin
        fail($sformatf("cycle %0d: PAGE_STATUS 0x%08h after a main reset", cycle, value));
      end
      read_expect(ADDRESS_CHAN_ENABLE, 0);
      read_expect(ADDRESS_CHAN_STATUS, 0);
      read_expect(ADDRESS_ALARM, 0);
      read_expect(ADDRESS_THRESH + 3, 32'h7FFF);
      read_expect(ADDRESS_PEAK + 3, 0);
      write_expect(ADDRESS_LINK_DATA_LO, rng.word32(), 0);
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 1);
      wait_cycles(40);
      if (pins.pa_mute !== 8'h00 || pins.alarm !== 1'b0) begin
        fail($sformatf("cycle %0d: pa_mute 0x%02h alarm %0b after a main reset", cycle, pins.pa_mute, pins.alarm));
      end

      // Page 0 as it was before the reset, then the other pages
      start_traffic(8'hFF);
      wait_cycles(400);
      for (int p = 1; p < PAGES; p++) begin
        arm_and_swap(p);
        wait_cycles(300);
      end

      // A request made while the main domain is in reset waits for it
      released = FAR_FUTURE;
      main_reset_start();
      #(clk_period_ns * 3 + reg_period_ns * 4);
      fork
        begin
          #(clk_period_ns * 40);
          main_reset_end();
          released = cycle;
        end
      join_none
      @(negedge pins.reg_clk);
      reg_transfer(0, ADDRESS_PAGE_STATUS, 0, 400, acked, value, error, requested, acknowledged);
      if (!acked || error || value != 0 || acknowledged <= released) begin
        fail($sformatf("cycle %0d: read in main reset acked %0b error %0b value 0x%08h at %0d, reset released at %0d",
                       cycle, acked, error, value, acknowledged, released));
      end
      start_traffic(8'hFF);
      wait_cycles(200);

      // Requests in progress when the main reset starts: either answer, and a consistent effect
      enable_channels(8'hFB);
      settle_channels(8'hFB);
      for (int k = 0; k < 6; k++) begin
        threshold = rng.range(20000, 32766);
        reset_done = 0;
        @(negedge pins.reg_clk);
        fork
          begin
            wait_cycles(k * 3);
            main_reset_pulse(MAIN_RESET_CYCLES);
            reset_done = 1;
          end
        join_none
        reg_transfer(1, ADDRESS_THRESH + 2, threshold, 400, acked, value, error, requested, acknowledged);
        wait (reset_done);
        if (!acked) begin
          fail($sformatf("cycle %0d: write cut by a main reset got no acknowledge", cycle));
        end
        @(negedge pins.reg_clk);
        reg_transfer(0, ADDRESS_THRESH + 2, 0, 400, acked, value, error, requested, acknowledged);
        if (value != 32'h7FFF && value != 32'(threshold)) begin
          fail($sformatf("cycle %0d: THRESH2 0x%08h after a write cut by reset, expected 0x7FFF or 0x%08h", cycle, value,
                         threshold));
        end
        scoreboard.peaks[2].threshold = int'(value);
        read_register(ADDRESS_THRESH + 2, value);
      end

      // Channels disabled through a reset come back with no stale valid
      start_traffic(8'hFF);
      wait_cycles(100);
      enable_channels(8'h00);
      settle_channels(8'h00);
      main_reset_pulse(MAIN_RESET_CYCLES);
      wait_cycles(30);
      start_traffic(8'hFF);
      wait_cycles(300);
      main_reset_pulse(MAIN_RESET_CYCLES + 20);
      wait_cycles(10);
      start_traffic(8'hA5);
      wait_cycles(300);
    endtask

    // REGISTER RESET: the main domain goes on
    task test_register_reset();
      int cut;
      int armed_anyway;
      logic [31:0] value;
      bit acked;
      bit error;
      longint requested;
      longint acknowledged;
      int threshold;
      load_pages(4'b0111, TAPS_MEMORY, 0, 0);
      set_valid(VALID_ALWAYS, AMPLITUDE_ZONES);
      start_traffic(8'hFF);
      write_register(ADDRESS_THRESH + 4, 32'd50);
      wait_cycles(100);
      write_expect(ADDRESS_PAGE_ARM, 32'd1, 0);
      write_expect(ADDRESS_LINK_ADDR, 32'h0100_0000 | (2 << 6) | 10, 0);
      write_register(ADDRESS_LINK_DATA_LO, rng.word32());

      // In mid-traffic with a swap armed and a channel tripped
      register_reset_pulse(REGISTER_RESET_CYCLES + rng.below(3));
      @(negedge pins.reg_clk);
      read_register(ADDRESS_PAGE_STATUS, value);
      if (value[4] != 1 || value[9:8] != 1) begin
        fail($sformatf("cycle %0d: PAGE_STATUS 0x%08h after a register reset, the swap to page 1 should be armed", cycle, value));
      end
      read_expect(ADDRESS_CHAN_ENABLE, 32'hFF);
      read_expect(ADDRESS_THRESH + 4, 32'd50);
      read_register(ADDRESS_ALARM, value);
      if (value[4] != 1 || pins.pa_mute[4] !== 1'b1) begin
        fail($sformatf("cycle %0d: channel 4 trip lost in a register reset (ALARM 0x%08h pa_mute 0x%02h)", cycle, value, pins.pa_mute));
      end

      // The link keeps its pointer
      write_register(ADDRESS_LINK_DATA_LO, rng.word32());
      write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 0);
      link_data(rng.word64());
      strobe();
      wait_cycles(300);

      // A request in progress is abandoned, the next one is carried out
      enable_channels(8'hDF);
      settle_channels(8'hDF);
      for (int k = 0; k < 8; k++) begin
        threshold = rng.range(60, 32767);
        reset_done = 0;
        @(negedge pins.reg_clk);
        fork
          begin
            wait_cycles(k * 3);
            register_reset_pulse(REGISTER_RESET_CYCLES);
            reset_done = 1;
          end
        join_none
        if (k % 2 == 0) begin
          reg_transfer(1, ADDRESS_THRESH + 5, threshold, 400, acked, value, error, requested, acknowledged);
        end else begin
          reg_transfer(0, ADDRESS_PAGE_STATUS, 0, 400, acked, value, error, requested, acknowledged);
        end
        wait (reset_done);
        @(negedge pins.reg_clk);
        reg_transfer(0, ADDRESS_THRESH + 5, 0, 400, acked, value, error, requested, acknowledged);
        if (!acked || error) begin
          fail($sformatf("cycle %0d: first request after a register reset acked %0b error %0b", cycle, acked, error));
        end else if (k % 2 == 0 && value != 32'(scoreboard.peaks[5].threshold) && value != 32'(threshold)) begin
          fail($sformatf("cycle %0d: THRESH5 0x%08h after a write cut by register reset", cycle, value));
        end
        if (acked && !error) begin
          scoreboard.peaks[5].threshold = int'(value);
        end
        read_register(ADDRESS_CHAN_ENABLE, value);
      end

      // The word written across the reset is used
      arm_and_swap(2);
      wait_cycles(600);

      // An arm that waits for the guard of a swap, cut by a register reset: no acknowledge, and
      // the page is armed or not
      cut = 0;
      armed_anyway = 0;
      for (int k = 0; k < 6; k++) begin
        int first;
        int second;
        first = (sequencer.active + 1) % 3;
        second = 3 - sequencer.active - first;
        write_expect(ADDRESS_PAGE_ARM, 32'(first), 0);
        strobe();
        reset_done = 0;
        fork
          begin
            reg_idle(k % 2);
            register_reset_pulse(REGISTER_RESET_CYCLES);
            reset_done = 1;
          end
        join_none
        reg_transfer(1, ADDRESS_PAGE_ARM, 32'(second), 400, acked, value, error, requested, acknowledged);
        cut += !acked;
        wait (reset_done);
        @(negedge pins.reg_clk);
        reg_transfer(0, ADDRESS_PAGE_STATUS, 0, 400, acked, value, error, requested, acknowledged);
        if (!acked || error || value[1:0] != 2'(first) || (value[4] && value[9:8] != 2'(second))) begin
          fail($sformatf("cycle %0d: PAGE_STATUS 0x%08h (acked %0b error %0b) after an arm of page %0d cut by a register reset",
                         cycle, value, acked, error, second));
        end
        if (value[4]) begin
          armed_anyway++;
          sequencer.arm(second);
          strobe();
        end else begin
          arm_and_swap(second);
        end
        wait_cycles(60);
      end
      $display("register reset: %0d of 6 waiting arms cut, %0d of them armed", cut, armed_anyway);
    endtask

    // RESETS AT THEIR MINIMUM LENGTH, ALONE AND TOGETHER, IN EACH CYCLE OF A TRANSFER
    task both_resets_pulse();
      fork
        main_reset_pulse(MAIN_RESET_CYCLES);
        register_reset_pulse(REGISTER_RESET_CYCLES);
      join
    endtask

    task test_reset_sweep();
      logic [31:0] value;
      logic [31:0] first;
      bit acked;
      bit error;
      longint requested;
      longint acknowledged;
      longint fall;
      int threshold;
      int threshold_before;
      int outcomes [3][3];
      int effects [3];
      outcomes = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
      effects = '{0, 0, 0};
      load_pages(4'b0001, TAPS_MEMORY, 0, 0);
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 32; offset++) begin
          // A random start: channels, traffic, pages
          for (int n = 0; n < CHANNELS; n++) begin
            generator[n].valid_mode = valid_mode_t'(rng.range(1, 3));
            generator[n].valid_percent = rng.range(30, 100);
            generator[n].amplitude_mode = rng.chance(50) ? AMPLITUDE_FULL : AMPLITUDE_ZONES;
          end
          if (rng.chance(60) || scoreboard.requested == 0) begin
            enable_channels(8'(rng.below(128)));
          end
          if (!sequencer.armed && rng.chance(60)) begin
            write_expect(ADDRESS_PAGE_ARM, 32'(rng.range(1, 3)), 0);
          end
          wait_cycles(rng.range(0, 40));

          // The transfer, and a reset that starts in one of its cycles
          threshold_before = scoreboard.peaks[7].threshold;
          threshold = rng.range(0, 32767);
          reset_done = 0;
          @(negedge pins.reg_clk);
          fall = cycle + offset;
          fork
            begin
              while (cycle < fall) begin
                @(negedge pins.clk);
              end
              case (kind)
                0: main_reset_pulse(MAIN_RESET_CYCLES);
                1: register_reset_pulse(REGISTER_RESET_CYCLES);
                default: both_resets_pulse();
              endcase
              reset_done = 1;
            end
          join_none
          reg_transfer(1, ADDRESS_THRESH + 7, threshold, 400, acked, value, error, requested, acknowledged);
          outcomes[kind][acked ? (error ? 1 : 0) : 2]++;
          if (kind == 0 && !acked) begin
            fail($sformatf("cycle %0d: THRESH7 write around a main reset got no acknowledge", cycle));
          end
          wait (reset_done);

          // The first cycle after the reset: carried out, with an effect allowed by the specification
          @(negedge pins.reg_clk);
          reg_transfer(0, ADDRESS_THRESH + 7, 0, 400, acked, first, error, requested, acknowledged);
          if (!acked || error) begin
            fail($sformatf("cycle %0d: read in the first cycle after a reset acked %0b error %0b", cycle, acked, error));
          end
          if (kind == 1) begin
            if (first != 32'(threshold_before) && first != 32'(threshold)) begin
              fail($sformatf("cycle %0d: THRESH7 0x%08h after a register reset, expected 0x%08h or 0x%08h", cycle, first,
                             threshold_before, threshold));
            end
          end else if (first != 32'h7FFF && first != 32'(threshold)) begin
            fail($sformatf("cycle %0d: THRESH7 0x%08h after a main reset, expected 0x7FFF or 0x%08h", cycle, first,
                           threshold));
          end
          reg_transfer(0, ADDRESS_THRESH + 7, 0, 400, acked, value, error, requested, acknowledged);
          effects[kind] += first == 32'(threshold);
          if (value != first) begin
            fail($sformatf("cycle %0d: THRESH7 read 0x%08h, then 0x%08h", cycle, first, value));
          end
          wait_cycles(MAIN_RESET_CYCLES + 4);
          scoreboard.peaks[7].threshold = int'(first);
          case (rng.below(3))
            0: read_register(ADDRESS_PAGE_STATUS, value);
            1: read_register(ADDRESS_CHAN_ENABLE, value);
            default: read_register(ADDRESS_THRESH + rng.below(7), value);
          endcase
        end
      end
      for (int kind = 0; kind < 3; kind++) begin
        $display("reset sweep %0d: %0d done, %0d refused, %0d abandoned, %0d took effect", kind, outcomes[kind][0],
                 outcomes[kind][1], outcomes[kind][2], effects[kind]);
      end
      set_valid(VALID_ALWAYS, AMPLITUDE_ZONES);
      start_traffic(8'h7F);
      wait_cycles(300);
    endtask

    // BOUNDARIES: every threshold of every page and channel, with samples at T - 1 and T
    function logic [15:0] coarse_sample(int part);
      int value;
      value = part == 2048 || rng.chance(50) ? -part : part;
      return {12'(value), 4'(rng.below(16))};
    endfunction

    function logic [31:0] boundary_sample(int a, int b);
      if (rng.chance(50)) begin
        return {coarse_sample(a), coarse_sample(b)};
      end
      return {coarse_sample(b), coarse_sample(a)};
    endfunction

    task write_boundary_thresholds(boundary_plan plan, int page, int round);
      link_address(9'h100 | (page << 5), 1, 0);
      for (int k = 0; k < THRESHOLDS; k++) begin
        link_data({rng.word32(), 8'(rng.below(256)), 24'(plan.entries[round][page][k].value)});
      end
    endtask

    task drive_boundaries(boundary_plan plan, int round);
      int page;
      int order [THRESHOLDS];
      int pick;
      int swap;
      boundary_t entry;
      logic [31:0] sample;
      page = sequencer.active;
      for (int k = 0; k < THRESHOLDS; k++) begin
        entry = plan.entries[round][page][k];
        if ((entry.below >= 0 && scoreboard.channels[0].select_region(page, entry.below) != k)
            || (entry.above >= 0 && scoreboard.channels[0].select_region(page, entry.above) <= k)) begin
          fail($sformatf("bench: threshold %0d of page %0d (%0d) does not part magnitudes %0d and %0d", k, page,
                         entry.value, entry.below, entry.above));
        end
      end
      for (int n = 0; n < CHANNELS; n++) begin
        for (int k = 0; k < THRESHOLDS; k++) begin
          order[k] = k;
        end
        for (int k = THRESHOLDS - 1; k > 0; k--) begin
          pick = rng.below(k + 1);
          swap = order[k];
          order[k] = order[pick];
          order[pick] = swap;
        end
        for (int k = 0; k < THRESHOLDS; k++) begin
          entry = plan.entries[round][page][order[k]];
          if (entry.below >= 0) begin
            sample = boundary_sample(entry.below_a, entry.below_b);
            if (magnitude(sample[15:0], sample[31:16]) != entry.below) begin
              fail($sformatf("bench: sample below threshold %0d of page %0d misses magnitude %0d", order[k], page, entry.below));
            end
            generator[n].queued.push_back(sample);
          end
          if (entry.above >= 0) begin
            sample = boundary_sample(entry.above_a, entry.above_b);
            if (magnitude(sample[15:0], sample[31:16]) != entry.above) begin
              fail($sformatf("bench: sample above threshold %0d of page %0d misses magnitude %0d", order[k], page, entry.above));
            end
            generator[n].queued.push_back(sample);
          end
        end
      end
      wait_queues();
    endtask

    // Whether threshold j alone among those below k lies above the magnitude, and k's does too
    function bit isolates(int page, int j, int k, int value);
      for (int i = 0; i < k && i < THRESHOLDS; i++) begin
        if ((value < int'(scoreboard.channels[0].thresholds[page][i])) != (i == j)) begin
          return 0;
        end
      end
      return k == REGIONS - 1 || value < int'(scoreboard.channels[0].thresholds[page][k]);
    endfunction

    // Thresholds out of order: each index in turn raised above every magnitude on the pages of the
    // last round, with magnitudes in every region above it. The region stays at the raised index,
    // whatever lies between. Each page takes a block of eight indices in turn, so the index put
    // back and the one raised next are neighbours and share one address beat.
    task drive_out_of_order(boundary_plan plan);
      int last;
      int page;
      int first;
      int index;
      int pairs;
      int value;
      boundary_t entry;
      last = BOUNDARY_ROUNDS - 1;
      pairs = 0;
      first = next_page(sequencer.active);
      set_valid(VALID_ALWAYS, AMPLITUDE_SMALL);
      start_traffic(8'hFF);
      set_valid(VALID_ALWAYS, AMPLITUDE_QUEUE);
      for (int j = 0; j < THRESHOLDS; j++) begin
        page = next_page(sequencer.active);
        index = 8 * ((page - first + PAGES) % PAGES) + j / PAGES;
        if (index % 8 == 0) begin
          link_address(9'h100 | (page << 5) | index, 1, 0);
        end else begin
          link_address(9'h100 | (page << 5) | (index - 1), 1, 0);
          link_data({rng.word32(), 8'(rng.below(256)), 24'(plan.entries[last][page][index - 1].value)});
        end
        link_data({rng.word32(), 8'(rng.below(256)), 24'hFF_FFFF});
        arm_and_swap(page);
        for (int k = index + 1; k < REGIONS; k++) begin
          entry = plan.entries[last][page][k < THRESHOLDS ? k : THRESHOLDS - 1];
          value = k < THRESHOLDS ? entry.below : entry.above;
          if (value < 0 || !isolates(page, index, k, value)) begin
            continue;
          end
          pairs++;
          for (int n = 0; n < CHANNELS; n++) begin
            generator[n].queued.push_back(k < THRESHOLDS ? boundary_sample(entry.below_a, entry.below_b)
                                                          : boundary_sample(entry.above_a, entry.above_b));
          end
        end
        wait_queues();
      end
      $display("boundaries: %0d of %0d pairs of an index above the magnitude and the next one shown", pairs,
               THRESHOLDS * (THRESHOLDS + 1) / 2);
      if (pairs * 10 < THRESHOLDS * (THRESHOLDS + 1) / 2 * 9) begin
        fail($sformatf("coverage: only %0d out-of-order threshold pairs shown", pairs));
      end
    endtask

    task test_boundaries();
      boundary_plan plan;
      int seen;
      int total;
      int old_page;
      plan = new();
      plan.plan(rng);
      plan.count_reached(seen, total);
      $display("boundaries: %0d of %0d values of threshold bits 22 to 0 shown", seen, total);
      if (seen != total) begin
        fail($sformatf("coverage: %0d values of threshold bits never shown", total - seen));
      end

      // Each round writes the three idle pages, swaps, writes the fourth, then visits all four.
      // The channels are off while the link writes, which halves the run time.
      for (int round = 0; round < BOUNDARY_ROUNDS; round++) begin
        old_page = sequencer.active;
        for (int j = 1; j < PAGES; j++) begin
          if (round == 0) begin
            write_distinct_sets((old_page + j) % PAGES);
          end
          write_boundary_thresholds(plan, (old_page + j) % PAGES, round);
        end
        arm_and_swap(next_page(old_page));
        wait_cycles(GUARD_CYCLES + GUARD_SLACK + 4);
        if (round == 0) begin
          write_distinct_sets(old_page);
        end
        write_boundary_thresholds(plan, old_page, round);

        set_valid(VALID_ALWAYS, AMPLITUDE_SMALL);
        start_traffic(8'hFF);
        set_valid(VALID_ALWAYS, AMPLITUDE_QUEUE);
        for (int j = 0; j < PAGES; j++) begin
          if (j > 0) begin
            arm_and_swap(next_page(sequencer.active));
          end
          drive_boundaries(plan, round);
        end
        set_valid(VALID_ALWAYS, AMPLITUDE_SMALL);
        enable_channels(8'h00);
        settle_channels(8'h00);
        set_valid(VALID_NONE, AMPLITUDE_SMALL);
      end
      drive_out_of_order(plan);
    endtask

    // OUTPUT STATIONS IN MAIN RESET: tripped channels stay muted, then every output is zero
    task test_reset_stations();
      logic [7:0] tripped;
      bit quiet;
      load_pages(4'b0001, TAPS_IDENTITY, 0, 0);
      for (int round = 0; round < 4; round++) begin
        case (round)
          0: tripped = 8'hFF;
          1: tripped = 8'hA5;
          2: tripped = 8'h5A;
          default: tripped = 8'(rng.range(1, 254));
        endcase
        for (int n = 0; n < CHANNELS; n++) begin
          generator[n].valid_mode = VALID_ALWAYS;
          generator[n].amplitude_mode = AMPLITUDE_FIXED;
          generator[n].fixed_i = 16'(1000 + 100 * n + round);
          generator[n].fixed_q = 16'(-2000 - 100 * n);
        end
        start_traffic(8'hFF);
        for (int n = 0; n < CHANNELS; n++) begin
          if (tripped[n]) begin
            write_register(ADDRESS_THRESH + n, 32'd500);
          end
        end
        wait_cycles(PIN_LATENCY + 8);
        read_expect(ADDRESS_ALARM, {24'd0, tripped});

        // Both stations hold valid nonzero samples, muted at the pins of tripped channels
        @(negedge pins.clk);
        for (int n = 0; n < CHANNELS; n++) begin
          quiet = pins.out_i[n] == 0 && pins.out_q[n] == 0;
          if (pins.out_valid[n] !== 1'b1 || quiet != tripped[n]) begin
            fail($sformatf("cycle %0d channel %0d: before the reset valid %0b data %04h %04h, tripped %0b", cycle, n,
                           pins.out_valid[n], pins.out_i[n], pins.out_q[n], tripped[n]));
          end
        end
        @(posedge pins.clk);
        main_reset_start();
        for (int edge_count = 1; edge_count <= MAIN_RESET_CYCLES + 8; edge_count++) begin
          @(posedge pins.clk);
          @(negedge pins.clk);
          for (int n = 0; n < CHANNELS; n++) begin
            quiet = pins.out_i[n] == 0 && pins.out_q[n] == 0;
            if (tripped[n] && !quiet) begin
              fail($sformatf("cycle %0d channel %0d: tripped channel let valid %0b data %04h %04h out unmuted at edge %0d after rst_n fell",
                             cycle, n, pins.out_valid[n], pins.out_i[n], pins.out_q[n], edge_count));
            end
            if (edge_count >= RESET_ZERO_EDGE && (pins.out_valid[n] !== 1'b0 || !quiet)) begin
              fail($sformatf("cycle %0d channel %0d: valid %0b data %04h %04h at edge %0d after rst_n fell, expected zero from edge %0d",
                             cycle, n, pins.out_valid[n], pins.out_i[n], pins.out_q[n], edge_count, RESET_ZERO_EDGE));
            end
          end
          if (edge_count == MAIN_RESET_CYCLES) begin
            main_reset_end();
          end
        end
        wait_cycles(rng.range(1, 20));
      end
      start_traffic(8'hFF);
      wait_cycles(200);
    endtask

    virtual task run_test();
      case (test_name)
        "workload": test_workload();
        "regions": test_regions();
        "gaps": test_gaps();
        "enable": test_enable();
        "protect": test_protect();
        "registers": test_registers();
        "peak": test_peak();
        "boundaries": test_boundaries();
        "main_reset": test_main_reset();
        "register_reset": test_register_reset();
        "reset_sweep": test_reset_sweep();
        "reset_stations": test_reset_stations();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    endtask
  endclass

endpackage
