package dpd_tb_pkg;
  import dpd_ref_pkg::*;

  localparam int RECORD_DEPTH = 64;
  localparam int HISTORY_DEPTH = 4096;
  localparam longint FAR_FUTURE = 64'h3FFF_FFFF_FFFF_FFFF;

  // Slack around times that the specification fixes only up to a synchronizer or a station
  localparam int GUARD_SLACK = 4;
  localparam int ENABLE_SLACK = 8;
  localparam int MUTE_SLACK = 30;
  localparam int MONITOR_SLACK = 3;

  // MESSAGES
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR: %s", text);
    end
  endfunction

  // RANDOM NUMBERS
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int count);
      if (count <= 1) begin
        return 0;
      end
      return int'(next64() % longint'(count));
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] word32();
      return next64() >> 16;
    endfunction

    function logic [63:0] word64();
      return next64();
    endfunction
  endclass

  function automatic int isqrt(longint value);
    longint root;
    if (value <= 0) begin
      return 0;
    end
    root = longint'($sqrt(real'(value)));
    while (root * root > value) begin
      root--;
    end
    while ((root + 1) * (root + 1) <= value) begin
      root++;
    end
    return int'(root);
  endfunction

  // COEFFICIENTS AND THRESHOLDS
  typedef enum int {
    PROFILE_RADIUS,
    PROFILE_LOW,
    PROFILE_RANDOM,
    PROFILE_HIGH
  } threshold_profile_t;

  typedef enum int {
    TAPS_RANDOM,
    TAPS_IDENTITY,
    TAPS_MEMORY
  } tap_style_t;

  function automatic void make_thresholds(random_source rng, threshold_profile_t profile, output int values [THRESHOLDS]);
    real top;
    top = 8388608.0;
    for (int k = 0; k < THRESHOLDS; k++) begin
      case (profile)
        PROFILE_RADIUS: values[k] = int'(((k + 1) * 2896.0 / 32.0) ** 2) + rng.range(-500, 500);
        PROFILE_LOW: values[k] = int'(200.0 * ((top / 200.0) ** (real'(k) / 30.0)));
        PROFILE_HIGH: values[k] = 8388608 - (31 - k) * (31 - k) * 8000;
        default: values[k] = rng.range(1, 8388607);
      endcase
      if (values[k] < 1) begin
        values[k] = 1;
      end
      if (values[k] > 16777215) begin
        values[k] = 16777215;
      end
    end
    // Ascending and distinct, so that every region has room
    for (int k = 0; k < THRESHOLDS; k++) begin
      for (int j = k + 1; j < THRESHOLDS; j++) begin
        if (values[j] < values[k]) begin
          int swap;
          swap = values[j];
          values[j] = values[k];
          values[k] = swap;
        end
      end
    end
    for (int k = 1; k < THRESHOLDS; k++) begin
      if (values[k] <= values[k - 1] + 64) begin
        values[k] = values[k - 1] + 64;
      end
    end
  endfunction

  // A set for a region covering magnitudes low to high
  function automatic logic [127:0] make_set(random_source rng, tap_style_t style, int low, int high, int zone_kinds = 10);
    coefficient_set_t set;
    int zone;
    int width;
    int kind;
    case (style)
      TAPS_IDENTITY: begin
        set.tap_re[0] = 1024 + rng.range(-64, 64);
        set.tap_im[0] = rng.range(-64, 64);
        for (int k = 1; k < TAPS; k++) begin
          set.tap_re[k] = rng.range(-24, 24);
          set.tap_im[k] = rng.range(-24, 24);
        end
        set.offset_re = rng.range(-64, 64);
        set.offset_im = rng.range(-64, 64);
      end
      TAPS_MEMORY: begin
        for (int k = 0; k < TAPS; k++) begin
          set.tap_re[k] = rng.range(-700, 700);
          set.tap_im[k] = rng.range(-700, 700);
        end
        set.offset_re = rng.range(-2000, 2000);
        set.offset_im = rng.range(-2000, 2000);
      end
      default: begin
        for (int k = 0; k < TAPS; k++) begin
          set.tap_re[k] = rng.range(-2048, 2047);
          set.tap_im[k] = rng.range(-2048, 2047);
        end
        set.offset_re = rng.range(-32768, 32767);
        set.offset_im = rng.range(-32768, 32767);
      end
    endcase

    // Blend zone: mostly in the top of the region, sometimes none, from zero, or anywhere
    kind = rng.below(zone_kinds);
    if (high <= low) begin
      high = low + 1;
    end
    if (kind < 7) begin
      zone = low + int'(longint'(high - low) * rng.range(20, 85) / 100);
      set.start = zone / 4096;
      width = high - set.start * 4096;
      if (width < 1) begin
        width = 1;
      end
      set.scale = int'((longint'(63) * 262144) / (longint'(width) * rng.range(40, 160) / 100 + 1));
    end else if (kind == 7) begin
      set.start = 4095;
      set.scale = rng.range(0, 4095);
    end else if (kind == 8) begin
      set.start = 0;
      set.scale = rng.range(1, 4095);
    end else begin
      set.start = rng.range(0, 4095);
      set.scale = rng.range(0, 4095);
    end
    if (set.scale < 1) begin
      set.scale = 1;
    end
    if (set.scale > 4095) begin
      set.scale = 4095;
    end
    return pack_set(set);
  endfunction

  function automatic int region_low(int thresholds [THRESHOLDS], int region);
    return region == 0 ? 0 : thresholds[region - 1];
  endfunction

  function automatic int region_high(int thresholds [THRESHOLDS], int region);
    return region == REGIONS - 1 ? 8388608 : thresholds[region] - 1;
  endfunction

  // THRESHOLD BOUNDARIES
  localparam int BOUNDARY_ROUNDS = 4;

  // A threshold and the reachable magnitudes nearest to it on each side, each with one sample
  // (a and b are the upper 12 bits of I and Q taken as magnitudes, -1 where there is none)
  typedef struct {
    int value;
    int below;
    int below_a;
    int below_b;
    int above;
    int above_a;
    int above_b;
  } boundary_t;

  // Thresholds for every page and index in each round. A threshold flop bit stuck at one raises
  // T above a sample at or just over T, and a bit stuck at zero lowers it below a sample just
  // under T, so each bit is shown at 0 and at 1 when such samples exist in some round. Each round
  // puts the pages in a band: the bits above it are fixed, the index takes the next five bits,
  // and the bits below are chosen to show what earlier rounds left out.
  class boundary_plan;
    boundary_t entries [BOUNDARY_ROUNDS][PAGES][THRESHOLDS];
    bit reached [PAGES][THRESHOLDS][24][2];
    int square_a [];
    int square_b [];
    int next_at [];
    int last_below [];

    function new();
      foreach (reached[p, k, b, v]) begin
        reached[p][k][b][v] = 0;
      end
    endfunction

    // Magnitudes low to low + count - 1 that some sample reaches, with one such sample, and the
    // nearest reachable one at or above and below each
    function void mark_window(int low, int count);
      square_a = new[count];
      square_b = new[count];
      next_at = new[count + 1];
      last_below = new[count + 1];
      foreach (square_a[k]) begin
        square_a[k] = -1;
        square_b[k] = -1;
      end
      for (int a = 0; a <= 2048; a++) begin
        int rest_low;
        int rest_high;
        int b_first;
        int b_last;
        if (a * a >= low + count) begin
          break;
        end
        rest_low = low - a * a;
        rest_high = low + count - 1 - a * a;
        b_first = rest_low <= 0 ? 0 : isqrt(rest_low - 1) + 1;
        b_last = isqrt(rest_high);
        if (b_last > 2048) begin
          b_last = 2048;
        end
        for (int b = b_first; b <= b_last; b++) begin
          if (square_a[a * a + b * b - low] < 0) begin
            square_a[a * a + b * b - low] = a;
            square_b[a * a + b * b - low] = b;
          end
        end
      end
      next_at[count] = -1;
      for (int k = count - 1; k >= 0; k--) begin
        next_at[k] = square_a[k] >= 0 ? k : next_at[k + 1];
      end
      last_below[0] = -1;
      for (int k = 1; k <= count; k++) begin
        last_below[k] = square_a[k - 1] >= 0 ? k - 1 : last_below[k - 1];
      end
    endfunction

    // Threshold bit values that the two samples show, counting those not shown before
    function int shown(int page, int k, int value, int below, int above, int previous, bit apply);
      int total;
      bit bit_value;
      bit seen;
      total = 0;
      for (int b = 0; b < 24; b++) begin
        bit_value = (value >> b) & 1;
        if (bit_value) begin
          seen = below >= 0 && below >= previous && value - below <= (1 << b);
        end else begin
          seen = above >= 0 && above - value < (1 << b);
        end
        if (seen && !reached[page][k][b][bit_value]) begin
          total++;
          if (apply) begin
            reached[page][k][b][bit_value] = 1;
          end
        end
      end
      return total;
    endfunction

    // T in [window_low, window_high), near a value with the wanted free bits
    function void choose(random_source rng, int page, int k, int window_low, int window_high, int previous,
                         output boundary_t entry);
      int wanted;
      int best;
      int best_gain;
      int gain;
      int low;
      int high;
      int first;
      int below;
      int above;
      wanted = window_low;
      for (int b = 0; (1 << b) < window_high - window_low; b++) begin
        bit value;
        if (!reached[page][k][b][1] && reached[page][k][b][0]) begin
          value = 1;
        end else if (!reached[page][k][b][0] && reached[page][k][b][1]) begin
          value = 0;
        end else begin
          value = rng.chance(50);
        end
        wanted |= int'(value) << b;
      end
      low = wanted - 128 < window_low ? window_low : wanted - 128;
      high = wanted + 128 > window_high ? window_high : wanted + 128;
      if (low < 1) begin
        low = 1;
      end
      first = low - 4096 < 0 ? 0 : low - 4096;
      mark_window(first, high + 4096 - first);
      best = low;
      best_gain = -1;
      for (int value = low; value < high; value++) begin
        below = last_below[value - first] < 0 ? -1 : first + last_below[value - first];
        above = next_at[value - first] < 0 ? -1 : first + next_at[value - first];
        gain = shown(page, k, value, below, above, previous, 0);
        if (gain > best_gain) begin
          best = value;
          best_gain = gain;
        end
      end
      entry.value = best;
      entry.below = last_below[best - first] < 0 ? -1 : first + last_below[best - first];
      entry.above = next_at[best - first] < 0 ? -1 : first + next_at[best - first];
      entry.below_a = entry.below < 0 ? -1 : square_a[entry.below - first];
      entry.below_b = entry.below < 0 ? -1 : square_b[entry.below - first];
      entry.above_a = entry.above < 0 ? -1 : square_a[entry.above - first];
      entry.above_b = entry.above < 0 ? -1 : square_b[entry.above - first];
      void'(shown(page, k, best, entry.below, entry.above, previous, 1));
    endfunction

    // Bands, as {fixed bits, position of the index}: bits 12:8 over zero, bits 17:13 under ones
    // (where few magnitudes are reachable), bits 12:8 under ones, bits 17:13 over zero. Planned
    // in this order, which leaves nothing out; the rounds may run in any order.
    function void plan(random_source rng);
      int base [BOUNDARY_ROUNDS];
      int shift [BOUNDARY_ROUNDS];
      int previous;
      base = '{0, 31 << 18, 31 << 13, 0};
      shift = '{8, 13, 8, 13};
      for (int r = 0; r < BOUNDARY_ROUNDS; r++) begin
        for (int p = 0; p < PAGES; p++) begin
          previous = 0;
          for (int k = 0; k < THRESHOLDS; k++) begin
            choose(rng, p, k, base[r] + (k << shift[r]), base[r] + ((k + 1) << shift[r]), previous, entries[r][p][k]);
            previous = entries[r][p][k].value;
          end
        end
      end
    endfunction

    // Threshold bit values shown, of all bits below bit 23, which no reachable magnitude shows at 1
    function void count_reached(output int seen, output int total);
      seen = 0;
      total = 0;
      for (int p = 0; p < PAGES; p++) begin
        for (int k = 0; k < THRESHOLDS; k++) begin
          for (int b = 0; b < 23; b++) begin
            seen += reached[p][k][b][0] + reached[p][k][b][1];
            total += 2;
          end
        end
      end
    endfunction
  endclass

  // STIMULUS
  typedef enum int {
    VALID_NONE,
    VALID_ALWAYS,
    VALID_RANDOM,
    VALID_GAPS
  } valid_mode_t;

  typedef enum int {
    AMPLITUDE_FULL,
    AMPLITUDE_ZONES,
    AMPLITUDE_SMALL,
    AMPLITUDE_EXTREME,
    AMPLITUDE_FIXED,
    AMPLITUDE_QUEUE
  } amplitude_mode_t;

  class stimulus_generator;
    valid_mode_t valid_mode;
    int valid_percent;
    amplitude_mode_t amplitude_mode;
    int small_limit;
    logic [15:0] fixed_i;
    logic [15:0] fixed_q;
    int run_left;
    bit in_gap;
    logic [31:0] queued [$];   // {Q, I} of planned samples, one a cycle

    function new();
      fixed_i = '0;
      fixed_q = '0;
      valid_mode = VALID_NONE;
      valid_percent = 100;
      amplitude_mode = AMPLITUDE_FULL;
      small_limit = 1000;
      run_left = 0;
      in_gap = 0;
    endfunction

    function bit next_valid(random_source rng);
      case (valid_mode)
        VALID_ALWAYS: return 1;
        VALID_RANDOM: return rng.chance(valid_percent);
        VALID_GAPS: begin
          if (run_left == 0) begin
            in_gap = !in_gap;
            if (in_gap) begin
              run_left = rng.chance(50) ? 1 : (rng.chance(70) ? rng.range(2, 4) : rng.range(5, 30));
            end else begin
              run_left = rng.chance(30) ? 1 : rng.range(2, 24);
            end
          end
          run_left--;
          return !in_gap;
        end
        default: return 0;
      endcase
    endfunction

    // A sample aimed at a random region and blend zone of the page
    function void zone_sample(random_source rng, channel_model model, int page, output logic [15:0] sample_i,
                              output logic [15:0] sample_q);
      int thresholds [THRESHOLDS];
      int region;
      int low;
      int high;
      int zone_low;
      int zone_high;
      int target;
      int a;
      int b;
      int limit;
      coefficient_set_t set;
      for (int k = 0; k < THRESHOLDS; k++) begin
        thresholds[k] = int'(model.thresholds[page][k]);
      end
      region = rng.below(REGIONS);
      low = region_low(thresholds, region);
      high = region_high(thresholds, region);
      set = unpack_set(model.set_bits(page, region));
      zone_low = low;
      zone_high = high;
      if (set.scale > 0) begin
        case (rng.below(3))
          0: begin
            zone_low = set.start * 4096 + (262144 + set.scale - 1) / set.scale;
            zone_high = set.start * 4096 + int'(longint'(63) * 262144 / set.scale);
          end
          1: begin
            zone_low = set.start * 4096 + int'(longint'(64) * 262144 / set.scale);
          end
          default: begin
          end
        endcase
      end
      if (zone_low < low) begin
        zone_low = low;
      end
      if (zone_high > high) begin
        zone_high = high;
      end
      if (zone_high < zone_low) begin
        zone_low = low;
        zone_high = high;
      end
      if (zone_high < zone_low) begin
        zone_high = zone_low;
      end
      target = rng.range(zone_low, zone_high);
      limit = isqrt(target);
      if (limit > 2048) begin
        a = rng.range(isqrt(target - 2048 * 2048 > 0 ? target - 2048 * 2048 : 0), 2048);
      end else begin
        a = rng.range(0, limit);
      end
      if (a > 2048) begin
        a = 2048;
      end
      b = isqrt(longint'(target) - longint'(a) * a);
      if (b > 2048) begin
        b = 2048;
      end
      a = rng.chance(50) || a == 2048 ? -a : a;
      b = rng.chance(50) || b == 2048 ? -b : b;
      if (rng.chance(50)) begin
        int swap;
        swap = a;
        a = b;
        b = swap;
      end
      sample_i = {12'(a), 4'(rng.below(16))};
      sample_q = {12'(b), 4'(rng.below(16))};
    endfunction

    function void next(random_source rng, channel_model model, int page, output bit valid,
                       output logic [15:0] sample_i, output logic [15:0] sample_q);
      int scale;
      // Planned samples back to back, then empty cycles with noise on the pins
      if (amplitude_mode == AMPLITUDE_QUEUE) begin
        valid = queued.size() > 0;
        if (valid) begin
          {sample_q, sample_i} = queued.pop_front();
        end else begin
          sample_i = rng.word32();
          sample_q = rng.word32();
        end
        return;
      end
      valid = next_valid(rng);
      case (amplitude_mode)
        AMPLITUDE_ZONES: zone_sample(rng, model, page, sample_i, sample_q);
        AMPLITUDE_FIXED: begin
          sample_i = fixed_i;
          sample_q = fixed_q;
        end
        AMPLITUDE_SMALL: begin
          sample_i = 16'(rng.range(-small_limit, small_limit));
          sample_q = 16'(rng.range(-small_limit, small_limit));
        end
        AMPLITUDE_EXTREME: begin
          case (rng.below(4))
            0: sample_i = 16'h8000;
            1: sample_i = 16'h7FFF;
            2: sample_i = 16'(rng.range(-32768, 32767));
            default: sample_i = 16'h0000;
          endcase
          case (rng.below(4))
            0: sample_q = 16'h8000;
            1: sample_q = 16'h7FFF;
            2: sample_q = 16'(rng.range(-32768, 32767));
            default: sample_q = 16'h0000;
          endcase
        end
        default: begin
          scale = rng.range(1, 32768);
          sample_i = 16'(rng.range(-scale, scale - 1));
          sample_q = 16'(rng.range(-scale, scale - 1));
        end
      endcase
      // Data on the pins of an empty cycle is noise that the design must ignore
      if (!valid && valid_mode != VALID_NONE) begin
        sample_i = rng.word32();
        sample_q = rng.word32();
      end
      if (valid_mode == VALID_NONE) begin
        sample_i = rng.chance(50) ? 16'd0 : 16'(rng.word32());
        sample_q = rng.chance(50) ? 16'd0 : 16'(rng.word32());
      end
    endfunction
  endclass

  // SAMPLE SCOREBOARD
  typedef struct {
    bit enable;
    longint request;
    longint acknowledge;
  } transition_t;

  typedef struct {
    longint cycle;
    int value;
  } level_t;

  class sample_scoreboard;
    channel_model channels [CHANNELS];
    peak_model peaks [CHANNELS];

    // Inputs as driven, by cycle
    bit record_valid [CHANNELS][RECORD_DEPTH];
    logic [15:0] record_i [CHANNELS][RECORD_DEPTH];
    logic [15:0] record_q [CHANNELS][RECORD_DEPTH];
    int record_page [RECORD_DEPTH];

    // Channel state as seen at the inputs that come out now
    bit passing [CHANNELS];
    transition_t transitions [CHANNELS][$];
    longint last_passed_valid [CHANNELS];
    longint stop_earliest [CHANNELS];
    longint stop_seen [CHANNELS];
    longint start_seen [CHANNELS];
    longint last_change [CHANNELS];
    logic [7:0] requested;

    // Main reset
    bit checking;
    longint reset_from;
    longint reset_until;
    bit reset_settled;
    bit killed [CHANNELS];

    // Trip clear and threshold windows
    bit clear_pending [CHANNELS];
    longint clear_from [CHANNELS];
    longint clear_until [CHANNELS];
    bit clear_seen [CHANNELS];
    bit clear_exceeded [CHANNELS];
    bit trip_unknown [CHANNELS];
    longint peak_from [CHANNELS];
    longint peak_settled [CHANNELS];
    bit threshold_pending [CHANNELS];
    longint threshold_from [CHANNELS];
    longint threshold_until [CHANNELS];
    int threshold_old [CHANNELS];
    longint trip_change [CHANNELS];
    level_t levels [CHANNELS][$];

    // Figures and coverage
    longint checked [CHANNELS];
    longint nonzero [CHANNELS];
    longint valid_checked [CHANNELS];
    longint valid_seen [CHANNELS];
    longint first_valid_out [CHANNELS];
    int trips [CHANNELS];
    int hits [PAGES][REGIONS][3];
    int low_saturated;
    int high_saturated;
    longint mismatches;
    int unmuted_in_reset;

    function new();
      for (int n = 0; n < CHANNELS; n++) begin
        channels[n] = new();
        peaks[n] = new();
        for (int k = 0; k < RECORD_DEPTH; k++) begin
          record_valid[n][k] = 0;
          record_i[n][k] = '0;
          record_q[n][k] = '0;
        end
        passing[n] = 0;
        last_passed_valid[n] = -1000;
        stop_earliest[n] = -1000;
        stop_seen[n] = -1000;
        start_seen[n] = -1000;
        last_change[n] = 0;
        killed[n] = 0;
        clear_pending[n] = 0;
        clear_from[n] = 0;
        clear_until[n] = 0;
        clear_seen[n] = 0;
        clear_exceeded[n] = 0;
        trip_unknown[n] = 0;
        peak_from[n] = 0;
        peak_settled[n] = 0;
        threshold_pending[n] = 0;
        threshold_from[n] = 0;
        threshold_until[n] = 0;
        threshold_old[n] = THRESH_RESET;
        trip_change[n] = 0;
        checked[n] = 0;
        nonzero[n] = 0;
        valid_checked[n] = 0;
        valid_seen[n] = 0;
        first_valid_out[n] = -1;
        trips[n] = 0;
      end
      for (int k = 0; k < RECORD_DEPTH; k++) begin
        record_page[k] = 0;
      end
      for (int p = 0; p < PAGES; p++) begin
        for (int r = 0; r < REGIONS; r++) begin
          for (int z = 0; z < 3; z++) begin
            hits[p][r][z] = 0;
          end
        end
      end
      requested = '0;
      checking = 0;
      reset_from = FAR_FUTURE;
      reset_until = FAR_FUTURE;
      reset_settled = 1;
      low_saturated = 0;
      high_saturated = 0;
      mismatches = 0;
      unmuted_in_reset = 0;
    endfunction

    function void record_input(longint cycle, int n, bit valid, logic [15:0] sample_i, logic [15:0] sample_q, int page);
      int index;
      index = int'(cycle % RECORD_DEPTH);
      record_valid[n][index] = valid;
      record_i[n][index] = sample_i;
      record_q[n][index] = sample_q;
      record_page[index] = page;
    endfunction

    // ENABLE REQUESTS
    function void request_enable(logic [7:0] value, longint cycle);
      transition_t entry;
      for (int n = 0; n < CHANNELS; n++) begin
        if (value[n] != requested[n]) begin
          entry.enable = value[n];
          entry.request = cycle;
          entry.acknowledge = FAR_FUTURE;
          transitions[n].push_back(entry);
          last_change[n] = cycle;
        end
      end
      requested = value;
    endfunction

    function void acknowledge_enable(longint cycle);
      for (int n = 0; n < CHANNELS; n++) begin
        foreach (transitions[n][k]) begin
          if (transitions[n][k].acknowledge == FAR_FUTURE) begin
            transitions[n][k].acknowledge = cycle;
          end
        end
      end
    endfunction

    function longint start_earliest(int n, transition_t entry);
      longint earliest;
      earliest = entry.request + START_CYCLES;
      if (stop_earliest[n] + DRAIN_CYCLES + START_CYCLES > earliest) begin
        earliest = stop_earliest[n] + DRAIN_CYCLES + START_CYCLES;
      end
      return earliest;
    endfunction

    function longint start_latest(int n, transition_t entry);
      longint latest;
      if (entry.acknowledge == FAR_FUTURE) begin
        return FAR_FUTURE;
      end
      latest = entry.acknowledge;
      if (stop_seen[n] + DRAIN_CYCLES + 1 > latest) begin
        latest = stop_seen[n] + DRAIN_CYCLES + 1;
      end
      return latest + START_CYCLES + ENABLE_SLACK;
    endfunction

    function longint stop_latest(int n, transition_t entry);
      longint latest;
      if (entry.acknowledge == FAR_FUTURE) begin
        return FAR_FUTURE;
      end
      latest = entry.acknowledge;
      if (start_seen[n] > latest) begin
        latest = start_seen[n];
      end
      return latest + ENABLE_SLACK;
    endfunction

    // A channel whose state has not changed for a while, as of cycle
    function bit channel_stable(int n, longint cycle);
      return transitions[n].size() == 0 && cycle - last_change[n] > PIN_LATENCY + DRAIN_CYCLES + 16 && reset_settled;
    endfunction

    // MAIN RESET
    function void main_reset(longint cycle);
      reset_from = cycle;
      reset_until = cycle + MAIN_RESET_CYCLES;
      reset_settled = 0;
      requested = '0;
      for (int n = 0; n < CHANNELS; n++) begin
        killed[n] = 0;
        last_change[n] = cycle;
        clear_pending[n] = 0;
        threshold_pending[n] = 0;
        trip_unknown[n] = 0;
        trip_change[n] = cycle + MAIN_RESET_CYCLES;
      end
    endfunction

    function void settle_reset(longint cycle);
      reset_settled = 1;
      for (int n = 0; n < CHANNELS; n++) begin
        passing[n] = 0;
        killed[n] = 0;
        while (transitions[n].size() > 0 && transitions[n][0].request < reset_from) begin
          void'(transitions[n].pop_front());
        end
        channels[n].clear_history();
        peaks[n].reset();
        levels[n].delete();
        peak_from[n] = cycle;
        peak_settled[n] = cycle;
        stop_earliest[n] = -1000;
        stop_seen[n] = -1000;
        last_change[n] = cycle;
      end
    endfunction

    // TRIP CLEAR AND THRESHOLD
    function void request_clear(logic [7:0] mask, longint cycle);
      for (int n = 0; n < CHANNELS; n++) begin
        if (mask[n]) begin
          clear_pending[n] = 1;
          clear_from[n] = cycle;
          clear_until[n] = FAR_FUTURE;
          clear_seen[n] = !peaks[n].tripped && !trip_unknown[n];
          clear_exceeded[n] = 0;
          trip_unknown[n] = 0;
          peak_from[n] = cycle;
          peak_settled[n] = FAR_FUTURE;
          trip_change[n] = FAR_FUTURE;
        end
      end
    endfunction

    function void acknowledge_clear(logic [7:0] mask, longint cycle);
      for (int n = 0; n < CHANNELS; n++) begin
        if (mask[n] && clear_pending[n]) begin
          clear_until[n] = cycle + MONITOR_SLACK;
          peak_settled[n] = cycle + MONITOR_SLACK;
          trip_change[n] = cycle + MONITOR_SLACK;
        end
      end
    endfunction

    function void request_threshold(int n, int value, longint cycle);
      threshold_old[n] = peaks[n].threshold;
      peaks[n].threshold = value;
      threshold_pending[n] = 1;
      threshold_from[n] = cycle;
      threshold_until[n] = FAR_FUTURE;
    endfunction

    function void acknowledge_threshold(int n, longint cycle);
      threshold_until[n] = cycle + MONITOR_SLACK;
    endfunction

    // Windows that have closed without a sample to close them
    function void housekeeping(int n, longint cycle);
      if (clear_pending[n] && cycle > clear_until[n]) begin
        clear_pending[n] = 0;
        if (!clear_seen[n]) begin
          peaks[n].tripped = clear_exceeded[n];
          trip_unknown[n] = clear_exceeded[n];
        end
      end
      if (threshold_pending[n] && cycle > threshold_until[n]) begin
        threshold_pending[n] = 0;
      end
    endfunction

    // Whether the trip state of a channel is known over a window
    function bit trip_stable(int n, longint from, longint last);
      return !clear_pending[n] && !trip_unknown[n] && (trip_change[n] < from - MUTE_SLACK || trip_change[n] > last + MUTE_SLACK) && reset_settled;
    endfunction

    // Bounds of PEAK<n> for a read between request and acknowledge
    function void peak_bounds(int n, longint request, longint acknowledge, output int lower, output int upper);
      lower = 0;
      upper = 0;
      foreach (levels[n][k]) begin
        if (levels[n][k].cycle > peak_settled[n] + MONITOR_SLACK && levels[n][k].cycle <= request - MONITOR_SLACK) begin
          if (levels[n][k].value > lower) begin
            lower = levels[n][k].value;
          end
        end
        if (levels[n][k].cycle >= peak_from[n] - MONITOR_SLACK && levels[n][k].cycle <= acknowledge + MONITOR_SLACK) begin
          if (levels[n][k].value > upper) begin
            upper = levels[n][k].value;
          end
        end
      end
    endfunction

    // OUTPUT CHECK
    function void note_coverage(int page, result_t result);
      int zone;
      zone = result.weight == 0 ? 0 : (result.weight == 63 ? 2 : 1);
      hits[page][result.region][zone]++;
      if (result.weight == 63 && result.magnitude < 65536) begin
        low_saturated++;
      end
      if (result.weight == 63 && result.magnitude >= 4194304) begin
        high_saturated++;
      end
    endfunction

    // The data that the peak monitor lets out, and the trip state after it
    function bit muted(int n, longint cycle, result_t result, logic [15:0] out_i, logic [15:0] out_q, output bit either);
      int sample_level;
      bit was_tripped;
      either = 0;
      if (!result.valid) begin
        return peaks[n].tripped;
      end
      sample_level = level(result.re, result.im);
      levels[n].push_back('{cycle, sample_level});
      if (levels[n].size() > 4096) begin
        void'(levels[n].pop_front());
      end
      was_tripped = peaks[n].tripped;

      // A threshold written under traffic
      if (threshold_pending[n] && cycle >= threshold_from[n] && cycle <= threshold_until[n]) begin
        if ((sample_level > threshold_old[n]) != (sample_level > peaks[n].threshold) && !peaks[n].tripped) begin
          either = 1;
          if (out_i == 0 && out_q == 0 && (result.re != 0 || result.im != 0)) begin
            peaks[n].tripped = 1;
            trip_change[n] = cycle;
            trips[n]++;
          end
          return peaks[n].tripped;
        end
      end
      // A clear under traffic: the data is let out from some cycle of the window on
      if (clear_pending[n] && cycle >= clear_from[n] && cycle <= clear_until[n] && !clear_seen[n]) begin
        if (sample_level > peaks[n].threshold) begin
          clear_exceeded[n] = 1;
          peaks[n].tripped = 1;
          return 1;
        end
        either = 1;
        if (out_i == result.re[15:0] && out_q == result.im[15:0] && (result.re != 0 || result.im != 0)) begin
          clear_seen[n] = 1;
          peaks[n].tripped = 0;
        end
        return peaks[n].tripped;
      end

      // After a clear that met samples over the threshold, the first quiet sample tells
      if (trip_unknown[n]) begin
        if (sample_level > peaks[n].threshold) begin
          trip_unknown[n] = 0;
          peaks[n].tripped = 1;
          trip_change[n] = cycle;
          return 1;
        end
        either = 1;
        if (result.re != 0 || result.im != 0) begin
          trip_unknown[n] = 0;
          peaks[n].tripped = out_i == 0 && out_q == 0;
          trip_change[n] = cycle;
        end
        return peaks[n].tripped;
      end

      void'(peaks[n].observe(1, result.re, result.im));
      if (peaks[n].tripped && !was_tripped) begin
        trip_change[n] = cycle;
        trips[n]++;
      end
      return peaks[n].tripped;
    endfunction

    function void check_output(longint cycle, int n, bit out_valid, logic [15:0] out_i, logic [15:0] out_q);
      longint input_cycle;
      int index;
      bit in_valid;
      bit zero_out;
      bit in_window;
      bit either;
      bit mute;
      result_t result;
      int expected_i;
      int expected_q;
      bit expected_valid;

      if (!checking) begin
        return;
      end
      input_cycle = cycle - PIN_LATENCY;
      index = int'(input_cycle % RECORD_DEPTH);
      in_valid = record_valid[n][index];
      zero_out = !out_valid && out_i == 0 && out_q == 0;
      if (out_valid) begin
        valid_seen[n]++;
        if (first_valid_out[n] < 0) begin
          first_valid_out[n] = cycle;
        end
      end

      // Main reset: outputs may stop in any cycle of the minimum length, and are stopped after it
      if (cycle >= reset_until && !reset_settled) begin
        settle_reset(cycle);
      end
      in_window = !reset_settled && cycle >= reset_from;
      if (in_window && killed[n]) begin
        if (!zero_out) begin
          fail($sformatf("cycle %0d channel %0d: output valid %0b data %04h %04h during main reset, expected zero with valid low",
                         cycle, n, out_valid, out_i, out_q));
        end
        return;
      end
      housekeeping(n, cycle);

      // Channel enable and disable, seen on the first valid input after the change
      if (in_valid && transitions[n].size() > 0) begin
        transition_t head;
        head = transitions[n][0];
        if (!passing[n] && head.enable) begin
          if (out_valid) begin
            if (input_cycle < start_earliest(n, head)) begin
              fail($sformatf("cycle %0d channel %0d: started on input cycle %0d, earliest allowed %0d (enable requested at %0d)",
                             cycle, n, input_cycle, start_earliest(n, head), head.request));
            end
            passing[n] = 1;
            channels[n].clear_history();
            start_seen[n] = input_cycle;
            last_change[n] = cycle;
            void'(transitions[n].pop_front());
          end else if (input_cycle > start_latest(n, head) && !in_window) begin
            fail($sformatf("cycle %0d channel %0d: not started by input cycle %0d (enable requested at %0d, acknowledged at %0d)",
                           cycle, n, input_cycle, head.request, head.acknowledge));
            passing[n] = 1;
            channels[n].clear_history();
            start_seen[n] = input_cycle;
            void'(transitions[n].pop_front());
          end
        end else if (passing[n] && !head.enable) begin
          if (!out_valid && input_cycle >= head.request && !in_window) begin
            passing[n] = 0;
            stop_earliest[n] = last_passed_valid[n] + 1;
            stop_seen[n] = input_cycle;
            last_change[n] = cycle;
            void'(transitions[n].pop_front());
          end else if (out_valid && input_cycle > stop_latest(n, head)) begin
            fail($sformatf("cycle %0d channel %0d: still passing input cycle %0d (disable requested at %0d, acknowledged at %0d)",
                           cycle, n, input_cycle, head.request, head.acknowledge));
            passing[n] = 0;
            stop_earliest[n] = input_cycle;
            stop_seen[n] = input_cycle;
            void'(transitions[n].pop_front());
          end
        end
      end

      if (!passing[n]) begin
        if (!zero_out) begin
          if (in_window) begin
            fail($sformatf("cycle %0d channel %0d: output valid %0b data %04h %04h from a stopped channel in main reset",
                           cycle, n, out_valid, out_i, out_q));
          end else begin
            fail($sformatf("cycle %0d channel %0d: output valid %0b data %04h %04h from a channel that is off",
                           cycle, n, out_valid, out_i, out_q));
          end
        end
        return;
      end

      result = channels[n].step(in_valid, record_i[n][index], record_q[n][index], record_page[index]);
      if (in_valid) begin
        last_passed_valid[n] = input_cycle;
        note_coverage(record_page[index], result);
      end
      mute = muted(n, cycle, result, out_i, out_q, either);
      expected_valid = result.valid;
      expected_i = mute ? 0 : result.re;
      expected_q = mute ? 0 : result.im;
      checked[n]++;
      if (result.valid) begin
        valid_checked[n]++;
      end
      if (result.re != 0 || result.im != 0) begin
        nonzero[n]++;
      end

      if (out_valid == expected_valid && out_i == 16'(expected_i) && out_q == 16'(expected_q)) begin
        return;
      end
      if (either && out_valid == expected_valid && out_i == 16'(result.re) && out_q == 16'(result.im)) begin
        return;
      end
      if (in_window && zero_out) begin
        killed[n] = 1;
        return;
      end
      // The reset clears a trip and the sample pipeline, in an order that the specification leaves open
      if (in_window && mute && out_valid == expected_valid && out_i == 16'(result.re) && out_q == 16'(result.im)) begin
        unmuted_in_reset++;
        if (unmuted_in_reset == 1) begin
          $display("NOTE: cycle %0d channel %0d: a tripped channel let a sample out unmuted %0d cycles into a main reset", cycle, n, cycle - reset_from);
        end
        return;
      end
      mismatches++;
      fail($sformatf("cycle %0d channel %0d: output valid %0b data %04h %04h, expected valid %0b data %04h %04h (input cycle %0d valid %0b sample %04h %04h page %0d region %0d weight %0d magnitude %0d, %s)",
                     cycle, n, out_valid, out_i, out_q, expected_valid, 16'(expected_i), 16'(expected_q), input_cycle,
                     in_valid, record_i[n][index], record_q[n][index], record_page[index], result.region, result.weight,
                     result.magnitude, mute ? "muted" : "not muted"));
    endfunction
  endclass

  // PAGE STATE BY CYCLE
  class page_history;
    int active [HISTORY_DEPTH];
    bit armed [HISTORY_DEPTH];
    int armed_page [HISTORY_DEPTH];
    int previous [HISTORY_DEPTH];
    longint since_swap [HISTORY_DEPTH];
    longint last_swap;

    function new();
      for (int k = 0; k < HISTORY_DEPTH; k++) begin
        active[k] = 0;
        armed[k] = 0;
        armed_page[k] = 0;
        previous[k] = 0;
        since_swap[k] = 1000000;
      end
      last_swap = -1000000;
    endfunction

    function void store(longint cycle, sequencer_model sequencer, bit swapped);
      int index;
      index = int'(cycle % HISTORY_DEPTH);
      if (swapped) begin
        last_swap = cycle;
      end
      active[index] = sequencer.active;
      armed[index] = sequencer.armed;
      armed_page[index] = sequencer.armed_page;
      previous[index] = sequencer.previous;
      since_swap[index] = cycle - last_swap;
    endfunction

    function void forget_swap();
      last_swap = -1000000;
    endfunction

    // In use at a cycle, with the guard taken as guard_cycles long
    function bit in_use(longint cycle, int page, int guard_cycles);
      int index;
      index = int'(cycle % HISTORY_DEPTH);
      if (page < 0) begin
        return 0;
      end
      return page == active[index] || (armed[index] && page == armed_page[index])
        || (since_swap[index] < guard_cycles && page == previous[index]);
    endfunction

    // Whether some cycle of the window has the page in use, or free
    function bit maybe_in_use(longint from, longint last, int page);
      for (longint c = from; c <= last; c++) begin
        if (in_use(c, page, GUARD_CYCLES + GUARD_SLACK)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit maybe_free(longint from, longint last, int page);
      for (longint c = from; c <= last; c++) begin
        if (!in_use(c, page, GUARD_CYCLES)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit maybe_status(longint from, longint last, logic [31:0] value);
      logic [31:0] status;
      logic [31:0] mask;
      int index;
      if ((value & ~32'h0003_1313) != 0) begin
        return 0;
      end
      for (longint c = from; c <= last; c++) begin
        index = int'(c % HISTORY_DEPTH);
        for (int guard_cycles = GUARD_CYCLES; guard_cycles <= GUARD_CYCLES + GUARD_SLACK; guard_cycles += GUARD_SLACK) begin
          status = '0;
          status[1:0] = 2'(active[index]);
          status[4] = armed[index];
          status[9:8] = 2'(armed_page[index]);
          status[12] = since_swap[index] < guard_cycles;
          status[17:16] = 2'(previous[index]);
          mask = page_status_mask(status);
          if (((value ^ status) & mask) == 0) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit maybe_arm_refused(longint from, longint last, int page);
      int index;
      for (longint c = from; c <= last; c++) begin
        index = int'(c % HISTORY_DEPTH);
        if (armed[index] || page == active[index]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit maybe_arm_taken(longint from, longint last, int page);
      int index;
      for (longint c = from; c <= last; c++) begin
        index = int'(c % HISTORY_DEPTH);
        if (!armed[index] && page != active[index]) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

endpackage
