package dpd_ref_pkg;

  // SIZES AND TIMES
  localparam int TAPS = 2;
  localparam int CHANNELS = 8;
  localparam int PAGES = 4;
  localparam int REGIONS = 32;
  localparam int THRESHOLDS = 31;
  localparam int PARTITION_LATENCY = 16;
  localparam int PIN_LATENCY = 20;
  localparam int LATENCY_LIMIT = 26;
  localparam int GUARD_CYCLES = 32;
  localparam int START_CYCLES = 4;
  localparam int DRAIN_CYCLES = 32;
  localparam int CHAIN_CYCLES = 8;
  localparam int MAIN_RESET_CYCLES = 16;
  localparam int RESET_ZERO_EDGE = 4;       // clk edge after rst_n falls from which every output is zero
  localparam int REGISTER_RESET_CYCLES = 4;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CHAN_ENABLE = 12'h001;
  localparam logic [11:0] ADDRESS_CHAN_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_PAGE_STATUS = 12'h003;
  localparam logic [11:0] ADDRESS_PAGE_ARM = 12'h004;
  localparam logic [11:0] ADDRESS_LINK_ADDR = 12'h008;
  localparam logic [11:0] ADDRESS_LINK_DATA_LO = 12'h009;
  localparam logic [11:0] ADDRESS_LINK_DATA_HI = 12'h00A;
  localparam logic [11:0] ADDRESS_ALARM = 12'h010;
  localparam logic [11:0] ADDRESS_PEAK = 12'h020;
  localparam logic [11:0] ADDRESS_THRESH = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5344_0001;
  localparam int THRESH_RESET = 32767;

  // Write-link chain order, source first
  localparam int CHAIN_ORDER [CHANNELS] = '{0, 1, 3, 2, 4, 5, 7, 6};

  typedef struct {
    int tap_re [TAPS];
    int tap_im [TAPS];
    int offset_re;
    int offset_im;
    int start;
    int scale;
  } coefficient_set_t;

  typedef struct {
    bit valid;
    int re;
    int im;
    int magnitude;
    int region;
    int weight;
  } result_t;

  // NUMBER HELPERS
  function automatic int signed_field(logic [127:0] bits, int low, int width);
    logic [127:0] shifted;
    int value;
    shifted = bits >> low;
    value = int'(shifted[31:0] & ((32'd1 << width) - 32'd1));
    if (value >= (1 << (width - 1))) begin
      value -= (1 << width);
    end
    return value;
  endfunction

  function automatic int unsigned_field(logic [127:0] bits, int low, int width);
    logic [127:0] shifted;
    shifted = bits >> low;
    return int'(shifted[31:0] & ((32'd1 << width) - 32'd1));
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  function automatic int to_signed16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  // COEFFICIENT SET
  function automatic coefficient_set_t unpack_set(logic [127:0] bits);
    coefficient_set_t set;
    for (int k = 0; k < TAPS; k++) begin
      set.tap_re[k] = signed_field(bits, 24 * k, 12);
      set.tap_im[k] = signed_field(bits, 24 * k + 12, 12);
    end
    set.offset_re = signed_field(bits, 72, 16);
    set.offset_im = signed_field(bits, 88, 16);
    set.start = unsigned_field(bits, 104, 12);
    set.scale = unsigned_field(bits, 116, 12);
    return set;
  endfunction

  function automatic logic [127:0] pack_set(coefficient_set_t set);
    logic [127:0] bits;
    bits = '0;
    for (int k = 0; k < TAPS; k++) begin
      bits[24 * k +: 12] = 12'(set.tap_re[k]);
      bits[24 * k + 12 +: 12] = 12'(set.tap_im[k]);
    end
    bits[72 +: 16] = 16'(set.offset_re);
    bits[88 +: 16] = 16'(set.offset_im);
    bits[104 +: 12] = 12'(set.start);
    bits[116 +: 12] = 12'(set.scale);
    return bits;
  endfunction

  // DATAPATH
  function automatic int magnitude(logic [15:0] sample_i, logic [15:0] sample_q);
    int a;
    int b;
    a = int'($signed(sample_i[15:4]));
    b = int'($signed(sample_q[15:4]));
    return a * a + b * b;
  endfunction

  function automatic int blend_weight(int value, int region, coefficient_set_t current);
    longint excess;
    longint weight;
    if (region == REGIONS - 1) begin
      return 0;
    end
    if (value < current.start * 4096) begin
      return 0;
    end
    excess = longint'(value) - longint'(current.start) * 4096;
    weight = (excess * longint'(current.scale)) >>> 18;
    return weight > 63 ? 63 : int'(weight);
  endfunction

  function automatic int blend_field(int current, int next, int weight);
    return current + ((weight * (next - current)) >>> 6);
  endfunction

  function automatic coefficient_set_t blend(coefficient_set_t current, coefficient_set_t next, int weight);
    coefficient_set_t result;
    result = current;
    for (int k = 0; k < TAPS; k++) begin
      result.tap_re[k] = blend_field(current.tap_re[k], next.tap_re[k], weight);
      result.tap_im[k] = blend_field(current.tap_im[k], next.tap_im[k], weight);
    end
    result.offset_re = blend_field(current.offset_re, next.offset_re, weight);
    result.offset_im = blend_field(current.offset_im, next.offset_im, weight);
    return result;
  endfunction

  // Peak level, with |-32768| taken as 32767
  function automatic int level(int re, int im);
    int magnitude_re;
    int magnitude_im;
    magnitude_re = re < 0 ? -re : re;
    magnitude_im = im < 0 ? -im : im;
    if (magnitude_re > 32767) begin
      magnitude_re = 32767;
    end
    if (magnitude_im > 32767) begin
      magnitude_im = 32767;
    end
    return magnitude_re > magnitude_im ? magnitude_re : magnitude_im;
  endfunction

  // Page of a partition word address, or -1 for a word with no page
  function automatic int page_of_word(logic [8:0] word);
    if (word < 9'h100) begin
      return int'(word[7:6]);
    end
    if (word < 9'h180) begin
      return int'(word[6:5]);
    end
    return -1;
  endfunction

  // ONE PARTITION
  class channel_model;
    logic [23:0] thresholds [PAGES][THRESHOLDS];
    logic [63:0] words [PAGES][REGIONS][2];
    int history_re [TAPS];
    int history_im [TAPS];

    function new();
      for (int p = 0; p < PAGES; p++) begin
        for (int k = 0; k < THRESHOLDS; k++) begin
          thresholds[p][k] = '0;
        end
        for (int r = 0; r < REGIONS; r++) begin
          words[p][r][0] = '0;
          words[p][r][1] = '0;
        end
      end
      clear_history();
    endfunction

    function void clear_history();
      for (int k = 0; k < TAPS; k++) begin
        history_re[k] = 0;
        history_im[k] = 0;
      end
    endfunction

    function logic [127:0] set_bits(int page, int region);
      return {words[page][region][1], words[page][region][0]};
    endfunction

    function void write_set(int page, int region, logic [127:0] bits);
      words[page][region][0] = bits[63:0];
      words[page][region][1] = bits[127:64];
    endfunction

    // A data beat at a word address of the partition's word map
    function void write_word(logic [8:0] word, logic [63:0] data);
      if (word < 9'h100) begin
        words[word[7:6]][word[5:1]][word[0]] = data;
      end else if (word < 9'h180) begin
        if (word[4:0] != 5'd31) begin
          thresholds[word[6:5]][word[4:0]] = data[23:0];
        end
      end
    endfunction

    function int select_region(int page, int value);
      for (int k = 0; k < THRESHOLDS; k++) begin
        if (value < int'(thresholds[page][k])) begin
          return k;
        end
      end
      return REGIONS - 1;
    endfunction

    // Region, weight and blended set of a sample, without touching the history
    function coefficient_set_t sample_set(int page, logic [15:0] sample_i, logic [15:0] sample_q,
                                          output int value, output int region, output int weight);
      coefficient_set_t current;
      coefficient_set_t next;
      value = magnitude(sample_i, sample_q);
      region = select_region(page, value);
      current = unpack_set(set_bits(page, region));
      next = region < REGIONS - 1 ? unpack_set(set_bits(page, region + 1)) : current;
      weight = blend_weight(value, region, current);
      return blend(current, next, weight);
    endfunction

    // One cycle of the partition's sample stream: a cycle without a valid sample enters the history as zero
    function result_t step(bit valid, logic [15:0] sample_i, logic [15:0] sample_q, int page);
      result_t result;
      coefficient_set_t set;
      longint sum_re;
      longint sum_im;
      logic [15:0] data_i;
      logic [15:0] data_q;
      data_i = valid ? sample_i : 16'd0;
      data_q = valid ? sample_q : 16'd0;
      for (int k = TAPS - 1; k > 0; k--) begin
        history_re[k] = history_re[k - 1];
        history_im[k] = history_im[k - 1];
      end
      history_re[0] = to_signed16(data_i);
      history_im[0] = to_signed16(data_q);

      set = sample_set(page, data_i, data_q, result.magnitude, result.region, result.weight);
      sum_re = longint'(set.offset_re) * 1024 + 512;
      sum_im = longint'(set.offset_im) * 1024 + 512;
      for (int k = 0; k < TAPS; k++) begin
        sum_re += longint'(set.tap_re[k]) * history_re[k] - longint'(set.tap_im[k]) * history_im[k];
        sum_im += longint'(set.tap_re[k]) * history_im[k] + longint'(set.tap_im[k]) * history_re[k];
      end
      result.valid = valid;
      result.re = valid ? sat16(sum_re >>> 10) : 0;
      result.im = valid ? sat16(sum_im >>> 10) : 0;
      return result;
    endfunction
  endclass

  // PAGE-SWAP SEQUENCER
  class sequencer_model;
    int active;
    bit armed;
    int armed_page;
    bit guarded;
    int previous;
    int guard_left;

    function new();
      reset();
    endfunction

    function void reset();
      active = 0;
      armed = 0;
      armed_page = 0;
      guarded = 0;
      previous = 0;
      guard_left = 0;
    endfunction

    function bit page_in_use(int page);
      if (page < 0) begin
        return 0;
      end
      return page == active || (armed && page == armed_page) || (guarded && page == previous);
    endfunction

    // Refused when a page is already armed or the page is the active one
    function bit arm_refused(int page);
      return armed || page == active;
    endfunction

    // An accepted arm completes once the link is empty and the last swap's guard has ended
    function bit arm_can_complete(bit link_empty);
      return link_empty && !guarded;
    endfunction

    function void arm(int page);
      armed = 1;
      armed_page = page;
    endfunction

    // One cycle; the strobe's own sample already uses the new page
    function void cycle(bit strobe);
      if (guarded) begin
        guard_left--;
        if (guard_left == 0) begin
          guarded = 0;
        end
      end
      if (strobe && armed) begin
        previous = active;
        active = armed_page;
        armed = 0;
        guarded = 1;
        guard_left = GUARD_CYCLES;
      end
    endfunction

    function logic [31:0] page_status();
      logic [31:0] status;
      status = '0;
      status[1:0] = 2'(active);
      status[4] = armed;
      status[9:8] = 2'(armed_page);
      status[12] = guarded;
      status[17:16] = 2'(previous);
      return status;
    endfunction
  endclass

  // Fields of PAGE_STATUS that mean something in a given value
  function automatic logic [31:0] page_status_mask(logic [31:0] status);
    logic [31:0] mask;
    mask = 32'hFFFF_FFFF;
    if (!status[4]) begin
      mask[9:8] = 2'b00;
    end
    if (!status[12]) begin
      mask[17:16] = 2'b00;
    end
    return mask;
  endfunction

  // WRITE-LINK SOURCE
  class link_model;
    bit broadcast;
    int channel;
    logic [8:0] pointer [CHANNELS];
    logic [31:0] data_low;

    function new();
      reset();
      data_low = '0;
    endfunction

    function void reset();
      broadcast = 0;
      channel = 0;
      for (int n = 0; n < CHANNELS; n++) begin
        pointer[n] = '0;
      end
    endfunction

    function bit targets(int n);
      return broadcast || n == channel;
    endfunction

    function bit address_refused(sequencer_model sequencer, logic [31:0] value);
      return sequencer.page_in_use(page_of_word(value[8:0]));
    endfunction

    function void address(logic [31:0] value);
      broadcast = value[24];
      channel = int'(value[18:16]);
      for (int n = 0; n < CHANNELS; n++) begin
        if (targets(n)) begin
          pointer[n] = value[8:0];
        end
      end
    endfunction

    function bit data_refused(sequencer_model sequencer);
      for (int n = 0; n < CHANNELS; n++) begin
        if (targets(n) && sequencer.page_in_use(page_of_word(pointer[n]))) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A data beat: writes every targeted partition and advances its pointer
    function void data(logic [31:0] value_high, channel_model channels [CHANNELS]);
      for (int n = 0; n < CHANNELS; n++) begin
        if (targets(n)) begin
          channels[n].write_word(pointer[n], {value_high, data_low});
          pointer[n] = pointer[n] + 9'd1;
        end
      end
    endfunction
  endclass

  // PEAK MONITOR
  class peak_model;
    int peak;
    bit tripped;
    int threshold;

    function new();
      reset();
    endfunction

    function void reset();
      peak = 0;
      tripped = 0;
      threshold = THRESH_RESET;
    endfunction

    function void clear();
      peak = 0;
      tripped = 0;
    endfunction

    // Takes one output sample, returns 1 when its data goes out as zero
    function bit observe(bit valid, int re, int im);
      int sample_level;
      if (!valid) begin
        return tripped;
      end
      sample_level = level(re, im);
      if (sample_level > peak) begin
        peak = sample_level;
      end
      if (sample_level > threshold) begin
        tripped = 1;
      end
      return tripped;
    endfunction
  endclass

endpackage
