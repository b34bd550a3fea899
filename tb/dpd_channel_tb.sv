module dpd_channel_tb;
  import dpd_ref_pkg::*;
  import dpd_tb_pkg::*;

  localparam int PAGE_WINDOW = 6;      // stages 1 to 6
  localparam int DROP_SLACK = 2;       // edges after the hop register before write_dropped must show

  // PINS
  logic        clk;
  logic        rst_n;
  logic        chan_enable;
  logic [2:0]  chan_id;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        in_valid;
  logic [1:0]  in_page;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_valid;
  logic [71:0] link_in;
  logic [71:0] link_out;
  logic        write_dropped;
  logic [1:0]  scan_out;

  dpd_channel dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .chan_enable   (chan_enable),
    .chan_id       (chan_id),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_valid      (in_valid),
    .in_page       (in_page),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid),
    .link_in       (link_in),
    .link_out      (link_out),
    .write_dropped (write_dropped),
    .scan_enable   (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // NEXT CYCLE'S INPUTS
  bit          drive_reset;
  bit          drive_enable;
  bit          drive_valid;
  logic [15:0] drive_i;
  logic [15:0] drive_q;
  logic [1:0]  drive_page;
  logic [71:0] drive_beat;

  // REFERENCE STATE
  random_source rng;
  channel_model model;
  result_t      expected [$];        // one entry per datapath edge since the last clear
  logic [1:0]   recent_page [PAGE_WINDOW];
  bit           recent_sample [PAGE_WINDOW];   // the edge took a valid sample into a running datapath
  logic [8:0]   pointer;
  bit           dropped;
  longint       dropped_edge;
  bit           dropped_known;
  bit           enable_before;
  bit           edge_ran;
  bit           outputs_known;
  bit           last_zero;
  logic [71:0]  last_beat;
  bit           last_reset;
  longint       edge_count;
  int           writes;
  int           drops;
  int           ignored;
  int           valid_out;
  int           restarts;
  real          clk_period_ns;
  longint unsigned seed;
  string        test_name;

  // BEATS
  function automatic logic [71:0] address_beat(logic [8:0] word, logic [2:0] channel, bit broadcast);
    return {1'b1, 1'b0, channel, broadcast, 2'b00, 55'd0, word};
  endfunction

  function automatic logic [71:0] data_beat(logic [63:0] data, logic [2:0] channel, bit broadcast);
    return {1'b1, 1'b1, channel, broadcast, 2'b00, data};
  endfunction

  function automatic logic [71:0] idle_beat();
    return {1'b0, 71'(rng.word64()) ^ (71'(rng.word64()) << 40)};
  endfunction

  // The page of the word at the pointer lies in the window of the coming edge
  function automatic bit page_busy(logic [8:0] word, logic [1:0] page_now, output bit certain);
    int page;
    bit busy;
    page = page_of_word(word);
    busy = 0;
    certain = 0;
    if (page < 0) begin
      return 0;
    end
    if (page_now == 2'(page)) begin
      busy = 1;
      certain = drive_valid && drive_enable && !drive_reset && enable_before;
    end
    for (int k = 0; k < PAGE_WINDOW - 1; k++) begin
      if (recent_page[k] == 2'(page)) begin
        busy = 1;
        certain |= recent_sample[k];
      end
    end
    return busy;
  endfunction

  function automatic bit for_me(logic [71:0] beat);
    return beat[71] && (beat[66] || beat[69:67] == chan_id);
  endfunction

  // A data beat whose page is in the window only through cycles without a valid sample in a
  // running datapath is left out, since the specification decides it only for samples
  function automatic bit beat_unclear(logic [71:0] beat);
    bit certain;
    if (!for_me(beat) || !beat[70] || drive_reset) begin
      return 0;
    end
    return page_busy(pointer, drive_page, certain) && !certain;
  endfunction

  // CHECKS AFTER AN EDGE
  function automatic void check_pins();
    result_t entry;
    bit valid_now;
    if (edge_ran && outputs_known) begin
      entry.valid = 0;
      entry.re = 0;
      entry.im = 0;
      if (expected.size() >= PARTITION_LATENCY) begin
        entry = expected.pop_front();
      end
      if (out_valid !== entry.valid || out_i !== 16'(entry.re) || out_q !== 16'(entry.im)) begin
        fail($sformatf("edge %0d: output valid %b %h %h, expected %b %h %h", edge_count, out_valid, out_i, out_q,
                       entry.valid, 16'(entry.re), 16'(entry.im)));
      end
      valid_out += entry.valid;
      last_zero = !entry.valid;
    end else if (!edge_ran && outputs_known) begin
      valid_now = 0;
      foreach (expected[k]) begin
        valid_now |= expected[k].valid;
      end
      if (last_zero && !valid_now && (out_valid !== 1'b0 || out_i !== 16'd0 || out_q !== 16'd0)) begin
        fail($sformatf("edge %0d: drained channel is off but shows valid %b %h %h", edge_count, out_valid, out_i, out_q));
      end
    end

    if (edge_count > 0) begin
      if (last_reset && link_out[71] !== 1'b0) begin
        fail($sformatf("edge %0d: link_out carries a beat taken in reset", edge_count));
      end
      if (!last_reset && last_beat[71] && link_out !== last_beat) begin
        fail($sformatf("edge %0d: link_out %h, expected the beat %h", edge_count, link_out, last_beat));
      end
      if (!last_reset && !last_beat[71] && link_out[71] !== 1'b0) begin
        fail($sformatf("edge %0d: link_out valid with no beat on link_in", edge_count));
      end
    end

    if (dropped_known && !last_reset) begin
      if (!dropped && write_dropped !== 1'b0) begin
        fail($sformatf("edge %0d: write_dropped is %b with no beat dropped", edge_count, write_dropped));
      end
      if (dropped && edge_count - dropped_edge >= DROP_SLACK && write_dropped !== 1'b1) begin
        fail($sformatf("edge %0d: write_dropped is %b, a beat was dropped at edge %0d", edge_count, write_dropped,
                       dropped_edge));
      end
    end
  endfunction

  // THE COMING EDGE
  function automatic void take_beat(logic [71:0] beat);
    bit certain;
    if (!for_me(beat)) begin
      ignored += beat[71];
      return;
    end
    if (!beat[70]) begin
      pointer = beat[8:0];
      return;
    end
    if (page_busy(pointer, drive_page, certain)) begin
      if (!certain) begin
        fail($sformatf("bench: edge %0d writes word %h with its page only on invalid cycles", edge_count, pointer));
      end
      if (!dropped) begin
        dropped_edge = edge_count;
      end
      dropped = 1;
      drops++;
    end else begin
      model.write_word(pointer, beat[63:0]);
      writes++;
    end
    pointer = pointer + 9'd1;
  endfunction

  function automatic void apply_pins();
    bit clear;
    bit sample_taken;
    rst_n = !drive_reset;
    chan_enable = drive_enable;
    in_valid = drive_valid;
    in_i = drive_i;
    in_q = drive_q;
    in_page = drive_page;
    link_in = drive_beat;
    edge_count++;

    // Datapath: the gate is open in reset, and the first edge of a restarted clock clears
    clear = drive_reset || (drive_enable && !enable_before);
    edge_ran = drive_enable || drive_reset;
    sample_taken = 0;
    if (clear) begin
      expected.delete();
      model.clear_history();
      outputs_known = 1;
      restarts += !drive_reset;
    end else if (edge_ran) begin
      expected.push_back(model.step(drive_valid, drive_i, drive_q, int'(drive_page)));
      sample_taken = drive_valid;
    end

    // Link
    if (drive_reset) begin
      pointer = '0;
      dropped = 0;
      dropped_known = 1;
    end else begin
      take_beat(drive_beat);
    end
    last_beat = drive_beat;
    last_reset = drive_reset;

    for (int k = PAGE_WINDOW - 1; k > 0; k--) begin
      recent_page[k] = recent_page[k - 1];
      recent_sample[k] = recent_sample[k - 1];
    end
    recent_page[0] = drive_page;
    recent_sample[0] = sample_taken;
    enable_before = drive_enable;
  endfunction

  task automatic cycle();
    @(negedge clk);
    check_pins();
    apply_pins();
    drive_beat = idle_beat();
  endtask

  // STIMULUS
  // A sample in the given region of the page, by the reference model's thresholds
  function automatic void aim(int page, int region, output logic [15:0] sample_i, output logic [15:0] sample_q);
    int low;
    int high;
    int target;
    int a;
    int b;
    int limit;
    for (int attempt = 0; attempt < 12; attempt++) begin
      low = region == 0 ? 0 : int'(model.thresholds[page][region - 1]);
      high = region == REGIONS - 1 ? 8388608 : int'(model.thresholds[page][region]) - 1;
      target = rng.range(low < 0 ? 0 : low, high > 8388608 ? 8388608 : high);
      limit = isqrt(target);
      a = rng.range(limit > 2048 ? isqrt(target - 2048 * 2048) : 0, limit > 2048 ? 2048 : limit);
      b = isqrt(longint'(target) - longint'(a) * a);
      if (b > 2048) begin
        b = 2048;
      end
      a = a == 2048 || rng.chance(50) ? -a : a;
      b = b == 2048 || rng.chance(50) ? -b : b;
      sample_i = {12'(a), 4'(rng.below(16))};
      sample_q = {12'(b), 4'(rng.below(16))};
      if (model.select_region(page, magnitude(sample_i, sample_q)) == region) begin
        return;
      end
    end
  endfunction

  // A valid sample of the page, in a random region, at full scale or in a gap
  function automatic void next_sample(int page, int gap_percent);
    drive_page = 2'(page);
    drive_valid = !rng.chance(gap_percent);
    case (rng.below(8))
      0: begin
        drive_i = rng.word32();
        drive_q = rng.word32();
      end
      1: begin
        drive_i = rng.chance(50) ? 16'h8000 : 16'h7FFF;
        drive_q = rng.chance(50) ? 16'h8000 : 16'(rng.word32());
      end
      default: aim(page, rng.below(REGIONS), drive_i, drive_q);
    endcase
  endfunction

  task automatic traffic(int page, int count, int gap_percent);
    repeat (count) begin
      next_sample(page, gap_percent);
      cycle();
    end
  endtask

  // Samples aimed at one region, to read a word that was or was not written
  task automatic read_region(int page, int region, int count);
    repeat (count) begin
      drive_page = 2'(page);
      drive_valid = 1;
      aim(page, region, drive_i, drive_q);
      cycle();
    end
  endtask

  // Moves the samples to another page for the whole window, so that the page can be written
  task automatic leave_page(int page, int other);
    repeat (PAGE_WINDOW) begin
      next_sample(other, 20);
      cycle();
    end
  endtask

  task automatic send(logic [71:0] beat, int page);
    next_sample(page, 20);
    drive_beat = beat;
    cycle();
  endtask

  // Thresholds (with index 31 among them, which is ignored) and all 32 sets of a page, with
  // beats for other channels and empty cycles between them; the samples stay on page other
  task automatic load_page(int page, int other, threshold_profile_t profile);
    int values [THRESHOLDS];
    logic [127:0] set;
    logic [2:0] foreign;
    make_thresholds(rng, profile, values);
    leave_page(page, other);
    send(address_beat(9'h100 | 9'(page << 5), chan_id, rng.chance(50)), other);
    for (int k = 0; k < 32; k++) begin
      if (rng.chance(15)) begin
        foreign = chan_id + 3'(rng.range(1, 7));
        send(data_beat(rng.word64(), foreign, 0), other);
      end
      if (rng.chance(10)) begin
        traffic(other, 1, 20);
      end
      send(data_beat(k < THRESHOLDS ? 64'(values[k]) | (64'(rng.word32()) << 24) : rng.word64(), chan_id, 0), other);
    end
    send(address_beat(9'(page << 6), chan_id, 0), other);
    for (int r = 0; r < REGIONS; r++) begin
      set = make_set(rng, TAPS_RANDOM, r == 0 ? 0 : values[r - 1], r == REGIONS - 1 ? 8388608 : values[r] - 1);
      send(data_beat(set[63:0], chan_id, 0), other);
      if (rng.chance(10)) begin
        traffic(other, 1, 20);
      end
      send(data_beat(set[127:64], 3'(rng.word32()), 1), other);
    end
  endtask

  task automatic main_reset(int page, int cycles);
    drive_reset = 1;
    repeat (cycles) begin
      next_sample(page, 30);
      cycle();
    end
    drive_reset = 0;
  endtask

  // Clock stopped with samples in flight, then restarted: the stale samples must not come out
  task automatic stop_and_restart(int page, int off_cycles);
    drive_enable = 0;
    repeat (off_cycles) begin
      next_sample(page, 50);
      cycle();
    end
    drive_enable = 1;
    repeat (START_CYCLES) begin
      next_sample(page, 100);
      cycle();
    end
  endtask

  task automatic power_on();
    drive_reset = 1;
    drive_enable = 0;
    drive_valid = 0;
    drive_i = '0;
    drive_q = '0;
    drive_page = '0;
    drive_beat = idle_beat();
    repeat (MAIN_RESET_CYCLES + 4) begin
      cycle();
    end
    drive_reset = 0;
    cycle();
    drive_enable = 1;
    repeat (START_CYCLES) begin
      cycle();
    end
  endtask

  task automatic load_all_pages();
    load_page(1, 0, PROFILE_RADIUS);
    load_page(2, 0, PROFILE_RANDOM);
    load_page(3, 0, PROFILE_HIGH);
    load_page(0, 1, PROFILE_LOW);
    traffic(0, 150, 10);
    traffic(1, 150, 10);
  endtask

  task automatic expect_dropped(bit value, string where);
    if (dropped != value) begin
      fail($sformatf("bench: %s, the guard model has write_dropped %b", where, dropped));
    end
  endtask

  // SECOND WRITE GUARD
  task automatic test_guard();
    logic [127:0] set;
    logic [2:0] foreign;
    int region;
    load_all_pages();
    expect_dropped(0, "after loading");

    // Last sample of page 2 six edges before the beat: outside the window, written
    send(address_beat(9'((2 << 6) | (7 << 1)), chan_id, 0), 3);
    traffic(3, PAGE_WINDOW, 0);
    next_sample(2, 0);
    cycle();
    traffic(3, PAGE_WINDOW - 1, 0);
    send(data_beat(rng.word64(), chan_id, 0), 3);
    expect_dropped(0, "page 2 six edges back");
    read_region(2, 7, 40);

    // Words from 0x180 have no page, so they are written while every page is read
    send(address_beat(9'h1C0, chan_id, 0), 2);
    for (int k = 0; k < 8; k++) begin
      send(data_beat(rng.word64(), chan_id, 0), 2 + k % 2);
    end
    expect_dropped(0, "words without a page");

    // Beats for another channel are passed on and change nothing here
    foreign = chan_id ^ 3'(rng.range(1, 7));
    send(address_beat(9'((3 << 6) | (4 << 1)), foreign, 0), 3);
    for (int k = 0; k < 4; k++) begin
      send(data_beat(rng.word64(), foreign, 0), 3);
    end
    expect_dropped(0, "beats for another channel");
    read_region(3, 4, 30);

    // Pointer wrap: 0x1FE and 0x1FF are ignored, the third beat writes word 0 (page 0, region 0)
    leave_page(0, 1);
    send(address_beat(9'h1FE, chan_id, 0), 1);
    for (int k = 0; k < 3; k++) begin
      send(data_beat(rng.word64(), chan_id, 0), 1);
    end
    expect_dropped(0, "pointer wrap");
    read_region(0, 0, 40);

    // Last sample of page 1 five edges before the beat: dropped, word kept, pointer advanced
    region = 9;
    send(address_beat(9'((1 << 6) | (region << 1)), chan_id, 0), 1);
    next_sample(1, 0);
    cycle();
    traffic(0, PAGE_WINDOW - 2, 0);
    send(data_beat(rng.word64(), chan_id, 0), 0);
    expect_dropped(1, "page 1 five edges back");
    traffic(0, 8, 0);
    send(data_beat(rng.word64(), chan_id, 0), 0);
    read_region(1, region, 60);
    traffic(1, 40, 10);

    main_reset(1, MAIN_RESET_CYCLES);
    expect_dropped(0, "after a main reset");

    // Broadcast beats to the page being read, coefficient and threshold words
    traffic(2, 20, 0);
    set = make_set(rng, TAPS_RANDOM, 0, 8388608);
    send(address_beat(9'((2 << 6) | (12 << 1)), 3'(rng.word32()), 1), 2);
    send(data_beat(set[63:0], 3'(rng.word32()), 1), 2);
    send(data_beat(set[127:64], 3'(rng.word32()), 1), 2);
    expect_dropped(1, "broadcast beats to the page being read");
    read_region(2, 12, 40);
    send(address_beat(9'h100 | 9'((2 << 5) | 11), chan_id, 0), 2);
    send(data_beat(64'(model.thresholds[2][10]) + 64'd1, chan_id, 0), 2);
    read_region(2, 11, 40);
    traffic(2, 40, 10);

    // Sticky through accepted writes, until the next main reset
    load_page(3, 2, PROFILE_RANDOM);
    traffic(3, 100, 10);
    main_reset(0, MAIN_RESET_CYCLES);
    traffic(3, 60, 10);
    expect_dropped(0, "after the second main reset");
  endtask

  // RESTART AND RESET
  task automatic test_restart();
    int off_cycles [6] = '{1, 2, 3, 7, 16, 40};
    load_page(1, 0, PROFILE_RADIUS);
    load_page(0, 1, PROFILE_RANDOM);
    traffic(0, 60, 0);

    // Clock stopped with the pipeline full, for several lengths
    foreach (off_cycles[k]) begin
      traffic(k % 2, 20 + rng.below(20), 0);
      stop_and_restart(k % 2, off_cycles[k]);
      traffic(k % 2, 30, 0);
      traffic(k % 2, 30, 30);
    end

    // Stopped with a gap in flight, restarted while page 2 is written
    traffic(1, 10, 0);
    traffic(1, 5, 100);
    traffic(1, 6, 0);
    drive_enable = 0;
    load_page(2, 1, PROFILE_LOW);
    drive_enable = 1;
    repeat (START_CYCLES) begin
      next_sample(2, 100);
      cycle();
    end
    traffic(2, 80, 0);

    // Drained for the whole latency, then off: zero with valid low
    traffic(2, PARTITION_LATENCY + 4, 100);
    stop_and_restart(2, 30);
    traffic(2, 40, 0);

    // Main reset in mid-traffic with beats in it, then a sample and a beat in the first cycle after
    leave_page(0, 1);
    send(address_beat(9'h004, chan_id, 0), 1);
    drive_reset = 1;
    for (int k = 0; k < MAIN_RESET_CYCLES; k++) begin
      next_sample(1, 0);
      drive_beat = k % 2 == 0 ? address_beat(9'h002, chan_id, 1) : data_beat(rng.word64(), chan_id, 0);
      cycle();
    end
    drive_reset = 0;
    next_sample(1, 0);
    drive_beat = data_beat(rng.word64(), chan_id, 0);
    cycle();
    traffic(1, 30, 0);
    read_region(0, 0, 40);

    // Main reset while the clock is stopped with samples in flight: the pipeline clears
    traffic(1, 30, 0);
    drive_enable = 0;
    traffic(1, 3, 0);
    main_reset(1, MAIN_RESET_CYCLES);
    traffic(1, 10, 0);
    drive_enable = 1;
    repeat (START_CYCLES) begin
      next_sample(1, 100);
      cycle();
    end
    traffic(1, 60, 10);
  endtask

  // RANDOM MIX
  task automatic test_random();
    int page;
    logic [71:0] beat;
    load_all_pages();
    page = 0;
    for (int block = 0; block < 400; block++) begin
      case (rng.below(10))
        0: page = rng.below(PAGES);
        1: stop_and_restart(page, rng.range(1, 24));
        2: begin
          if (rng.chance(20)) begin
            main_reset(page, MAIN_RESET_CYCLES + rng.below(4));
          end
        end
        3: begin
          send(address_beat(9'(rng.word32()), rng.chance(70) ? chan_id : 3'(rng.word32()), rng.chance(30)), page);
        end
        default: begin
        end
      endcase
      for (int k = 0; k < rng.range(10, 60); k++) begin
        next_sample(rng.chance(8) ? rng.below(PAGES) : page, rng.chance(50) ? 0 : 25);
        if (rng.chance(40)) begin
          beat = data_beat(rng.word64(), rng.chance(70) ? chan_id : 3'(rng.word32()), rng.chance(20));
          if (!beat_unclear(beat)) begin
            drive_beat = beat;
          end
        end
        cycle();
      end
    end
    traffic(page, 40, 0);
  endtask

  // CLOCK
  initial begin
    clk_period_ns = 0.8138;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 0;
    #(0.25);
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // TEST AND VERDICT
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    rng = new(seed);
    model = new();
    chan_id = test_name == "random" ? 3'(seed * 3 + 1) : 3'd5;
    edge_count = 0;
    enable_before = 0;
    edge_ran = 0;
    outputs_known = 0;
    last_zero = 0;
    dropped = 0;
    dropped_known = 0;
    pointer = '0;
    writes = 0;
    drops = 0;
    ignored = 0;
    valid_out = 0;
    restarts = 0;
    for (int k = 0; k < PAGE_WINDOW; k++) begin
      recent_page[k] = '0;
      recent_sample[k] = 0;
    end
    rst_n = 0;
    chan_enable = 0;
    in_valid = 0;
    in_i = '0;
    in_q = '0;
    in_page = '0;
    link_in = '0;
    power_on();
    case (test_name)
      "guard": test_guard();
      "restart": test_restart();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    traffic(0, PARTITION_LATENCY + 2, 100);
    $display("%s: %0d edges, %0d valid outputs, %0d words written, %0d dropped, %0d beats for other channels, %0d restarts",
             test_name, edge_count, valid_out, writes, drops, ignored, restarts);
    if (valid_out < 200) begin
      fail($sformatf("only %0d valid outputs checked", valid_out));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(200000.0);
    fail($sformatf("watchdog: test %s still running at edge %0d", test_name, edge_count));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
