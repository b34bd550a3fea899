diff -u a/tb/dpd_tb.sv b/tb/dpd_tb.sv
--- a/tb/dpd_tb.sv
+++ b/tb/dpd_tb.sv
@@ -97,6 +97,14 @@
   end
 
   // CYCLE WORK
+  always @(posedge pins.clk) begin
+    bench.clock_edge();
+  end
+
+  always @(posedge pins.reg_clk) begin
+    bench.register_edge();
+  end
+
   always @(negedge pins.clk) begin
     bench.step_cycle();
   end
diff -u a/tb/dpd_tb_env.sv b/tb/dpd_tb_env.sv
--- a/tb/dpd_tb_env.sv
+++ b/tb/dpd_tb_env.sv
@@ -12,6 +12,7 @@
     longint reg_cycle;
     random_source rng;
     sample_scoreboard scoreboard;
+    mute_monitor mutes;
     sequencer_model sequencer;
     link_model link;
     page_history pages;
@@ -26,7 +27,6 @@
     longint host_presented;
     int host_acks;
     longint ack_grace_until;
-    longint mute_grace_until;
     bit reset_done;
     int zone_kinds;
 
@@ -38,6 +38,7 @@
       test_name = name;
       rng = new(seed);
       scoreboard = new();
+      mutes = new();
       sequencer = new();
       link = new();
       pages = new();
@@ -54,7 +55,6 @@
       host_presented = 0;
       host_acks = 0;
       ack_grace_until = 0;
-      mute_grace_until = 0;
       reset_done = 0;
       zone_kinds = 10;
     endfunction
@@ -70,6 +70,7 @@
       for (int n = 0; n < CHANNELS; n++) begin
         scoreboard.check_output(cycle, n, pins.out_valid[n], pins.out_i[n], pins.out_q[n]);
       end
+      follow_mute_state();
 
       strobe_now = strobe_request || (strobe_period > 0 && cycle % strobe_period == 0 && !arm_in_flight);
       strobe_request = 0;
@@ -105,32 +106,51 @@
           end
         end
       end
-      check_alarm_pins();
+      mutes.pins_seen(pins.pa_mute, pins.alarm);
     endfunction
 
-    // pa_mute and alarm follow the main domain's trip state
-    function void check_alarm_pins();
-      bit any_alarm;
-      bit alarm_known;
-      if (!scoreboard.checking || cycle < mute_grace_until) begin
-        return;
-      end
-      any_alarm = 0;
-      alarm_known = 1;
-      for (int n = 0; n < CHANNELS; n++) begin
-        if (scoreboard.trip_stable(n, cycle, cycle)) begin
-          if (pins.pa_mute[n] !== scoreboard.peaks[n].tripped) begin
-            fail($sformatf("cycle %0d: pa_mute[%0d] is %0b, channel tripped %0b", cycle, n, pins.pa_mute[n],
-                           scoreboard.peaks[n].tripped));
-          end
-          any_alarm |= scoreboard.peaks[n].tripped;
+    // EDGES FOR THE PA MUTE MONITOR
+    // A clk edge takes the number of the cycle whose outputs it makes, rather than a count of its own,
+    // because a clk that starts high gives step_cycle one extra call at time zero.
+    function void clock_edge();
+      mutes.clock_edge(cycle + 1, pins.rst_n);
+    endfunction
+
+    function void register_edge();
+      mutes.register_edge();
+    endfunction
+
+    // The trip state at this clk edge, and the running state at the edge of the input whose output is seen now.
+    // From edge 4 of a main reset until the scoreboard has settled it, no channel is tripped.
+    function void follow_mute_state();
+      known_bit_t trips [CHANNELS];
+      longint first;
+      longint input_cycle;
+      bit has_evidence;
+      first = mutes.reset_first(cycle);
+      for (int n = 0; n < CHANNELS; n++) begin
+        if (cycle == first + RESET_CLEAR_EDGE - 1) begin
+          trips[n] = !scoreboard.killed[n] && !scoreboard.peaks[n].tripped ? KNOWN_LOW : UNKNOWN;
+        end else if (cycle >= first + RESET_CLEAR_EDGE && (!scoreboard.checking
+                     || (!scoreboard.reset_settled && first >= scoreboard.reset_from - 1))) begin
+          trips[n] = KNOWN_LOW;
+        end else if (!scoreboard.checking || scoreboard.killed[n] || scoreboard.clear_pending[n] || scoreboard.trip_unknown[n]) begin
+          trips[n] = UNKNOWN;
         end else begin
-          alarm_known = 0;
+          trips[n] = known(scoreboard.peaks[n].tripped);
         end
       end
-      if (alarm_known && pins.alarm !== any_alarm) begin
-        fail($sformatf("cycle %0d: alarm is %0b, expected %0b", cycle, pins.alarm, any_alarm));
+      mutes.trips_seen(cycle, trips);
+
+      input_cycle = cycle - PIN_LATENCY;
+      if (input_cycle >= 1) begin
+        for (int n = 0; n < CHANNELS; n++) begin
+          has_evidence = scoreboard.checking && !mutes.evidence_blocked(input_cycle)
+            && scoreboard.record_valid[n][int'(input_cycle % RECORD_DEPTH)];
+          mutes.input_seen(n, input_cycle, has_evidence, pins.out_valid[n]);
+        end
       end
+      mutes.update();
     endfunction
 
     // REGISTER HOST
@@ -194,6 +214,7 @@
       end
       if (address == ADDRESS_CHAN_ENABLE) begin
         scoreboard.request_enable(data[7:0], cycle);
+        mutes.request_enable(data[7:0], cycle);
       end else if (address == ADDRESS_ALARM) begin
         scoreboard.request_clear(data[7:0], cycle);
       end else if (address >= ADDRESS_THRESH && address < ADDRESS_THRESH + CHANNELS) begin
@@ -238,6 +259,7 @@
         expect_outcome(name, error, 0, 1, requested, acknowledged);
         if (write) begin
           scoreboard.acknowledge_enable(acknowledged);
+          mutes.acknowledge_enable(acknowledged);
         end else if (rdata != {24'd0, scoreboard.requested}) begin
           fail($sformatf("%s: CHAN_ENABLE reads 0x%08h, expected 0x%02h", name, rdata, scoreboard.requested));
         end
@@ -364,6 +386,7 @@
       if (!acked) begin
         fail($sformatf("cycle %0d: request 0x%03h (write %0b) got no acknowledge", cycle, address, write));
         arm_in_flight = 0;
+        mutes.acknowledge_enable(cycle);
         return;
       end
       after_access(write, address, data, rdata, error, requested, acknowledged);
@@ -492,12 +515,10 @@
       link.reset();
       pages.forget_swap();
       data_low_known = 0;
-      mute_grace_until = cycle + MAIN_RESET_CYCLES + MUTE_SLACK;
     endtask
 
     task main_reset_end();
       pins.rst_n = 1;
-      mute_grace_until = cycle + MUTE_SLACK;
     endtask
 
     task main_reset_pulse(int cycles);
@@ -575,6 +596,7 @@
                          scoreboard.nonzero[n], scoreboard.valid_checked[n]));
         end
       end
+      mutes.report();
       if (scoreboard.unmuted_in_reset > 0) begin
         $display("NOTE: %0d samples of tripped channels left unmuted during main resets", scoreboard.unmuted_in_reset);
       end
diff -u a/tb/dpd_tb_pkg.sv b/tb/dpd_tb_pkg.sv
--- a/tb/dpd_tb_pkg.sv
+++ b/tb/dpd_tb_pkg.sv
@@ -967,6 +967,11 @@
       if (peaks[n].tripped && !was_tripped) begin
         trip_change[n] = cycle;
         trips[n]++;
+        // A clear requested before this trip may still take effect and undo it
+        if (clear_pending[n] && cycle <= clear_until[n]) begin
+          clear_seen[n] = 0;
+          clear_exceeded[n] = 1;
+        end
       end
       return peaks[n].tripped;
     endfunction
@@ -1109,6 +1114,472 @@
     endfunction
   endclass
 
+  // PA MUTE AND ALARM
+  // A CHAN_ENABLE write may change a channel's running state from the clk edge after its request until a
+  // start or drain that it waits for has ended.
+  typedef struct {
+    longint request;
+    longint closes;
+    bit value;
+  } enable_window_t;
+
+  // pa_mute and alarm after one reg_clk edge. They must show the state at clk edge mute_from (alarm_from)
+  // or a later one, up to edge last.
+  typedef struct {
+    longint reg_edge;
+    bit [CHANNELS-1:0] pa_mute;
+    bit alarm;
+    longint mute_from;
+    longint alarm_from;
+    longint last;
+  } pin_sample_t;
+
+  // A main reset: the first clk edge that sees rst_n low, and the first that sees it high again
+  typedef struct {
+    longint first;
+    longint released;
+  } reset_span_t;
+
+  // A change of state at clk edge at, still to be found at the pins (channel -1 for alarm)
+  typedef struct {
+    int channel;
+    longint at;
+    bit value;
+  } state_change_t;
+
+  // Trip and running state of each channel by clk edge, as the scoreboard learns them, against pa_mute and
+  // alarm at every reg_clk edge. A sample is judged once the state is known up to its last edge.
+  class mute_monitor;
+    longint clk_edges;
+    longint reg_edges;
+    longint clk_before [HISTORY_DEPTH];     // by reg_clk edge, the last clk edge before it
+    longint reg_before [HISTORY_DEPTH];     // by clk edge, the last reg_clk edge before it
+    bit [CHANNELS-1:0] pins_mute [HISTORY_DEPTH];
+    bit pins_alarm [HISTORY_DEPTH];
+    bit reset_low;
+    reset_span_t resets [$];
+
+    known_bit_t tripped [CHANNELS][HISTORY_DEPTH];
+    known_bit_t running [CHANNELS][HISTORY_DEPTH];
+    longint trip_known;
+    longint run_known [CHANNELS];
+    known_bit_t run_last [CHANNELS];
+    bit requested [CHANNELS];
+    enable_window_t windows [CHANNELS][$];
+
+    pin_sample_t samples [$];
+    longint scanned;
+    state_change_t changes [$];
+
+    // Figures
+    longint judged;
+    longint mute_fixed;
+    longint mute_free;
+    longint alarm_fixed;
+    longint alarm_free;
+    int mute_rise [8];
+    int mute_fall [8];
+    int alarm_rise [8];
+    int alarm_fall [8];
+
+    function new();
+      clk_edges = 0;
+      reg_edges = 0;
+      reset_low = 0;
+      trip_known = 0;
+      scanned = 0;
+      judged = 0;
+      mute_fixed = 0;
+      mute_free = 0;
+      alarm_fixed = 0;
+      alarm_free = 0;
+      for (int k = 0; k < HISTORY_DEPTH; k++) begin
+        clk_before[k] = 0;
+        reg_before[k] = 0;
+        pins_mute[k] = '0;
+        pins_alarm[k] = 0;
+        for (int n = 0; n < CHANNELS; n++) begin
+          tripped[n][k] = UNKNOWN;
+          running[n][k] = UNKNOWN;
+        end
+      end
+      for (int n = 0; n < CHANNELS; n++) begin
+        run_known[n] = 0;
+        run_last[n] = UNKNOWN;
+        requested[n] = 0;
+      end
+      for (int k = 0; k < 8; k++) begin
+        mute_rise[k] = 0;
+        mute_fall[k] = 0;
+        alarm_rise[k] = 0;
+        alarm_fall[k] = 0;
+      end
+    endfunction
+
+    // EDGES
+    function void clock_edge(longint at, bit rst_n);
+      reset_span_t span;
+      clk_edges = at;
+      reg_before[clk_edges % HISTORY_DEPTH] = reg_edges;
+      if (!rst_n && !reset_low) begin
+        span.first = clk_edges;
+        span.released = FAR_FUTURE;
+        resets.push_back(span);
+        for (int n = 0; n < CHANNELS; n++) begin
+          requested[n] = 0;
+        end
+      end
+      if (rst_n && reset_low) begin
+        resets[$].released = clk_edges;
+      end
+      reset_low = !rst_n;
+      while (resets.size() > 2 && resets[0].released < clk_edges - 1000) begin
+        void'(resets.pop_front());
+      end
+    endfunction
+
+    function void register_edge();
+      reg_edges++;
+      clk_before[reg_edges % HISTORY_DEPTH] = clk_edges;
+    endfunction
+
+    // 1 at the edge that may or may not be edge 4 of a main reset, 2 from the edge after it until
+    // the flip-flops leave the reset, 0 elsewhere
+    function int reset_phase(longint at);
+      foreach (resets[k]) begin
+        if (at == resets[k].first + RESET_CLEAR_EDGE - 1) begin
+          return 1;
+        end
+        if (at >= resets[k].first + RESET_CLEAR_EDGE && at <= resets[k].released + RESET_CLEAR_EDGE) begin
+          return 2;
+        end
+      end
+      return 0;
+    endfunction
+
+    function longint reset_first(longint at);
+      longint first;
+      first = -FAR_FUTURE;
+      foreach (resets[k]) begin
+        if (resets[k].first <= at) begin
+          first = resets[k].first;
+        end
+      end
+      return first;
+    endfunction
+
+    // The output of an input cycle shows its running state unless a main reset cleared the path
+    function bit evidence_blocked(longint input_cycle);
+      foreach (resets[k]) begin
+        if (input_cycle + PIN_LATENCY >= resets[k].first && input_cycle <= resets[k].released + RESET_CLEAR_EDGE + 1) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // ENABLE WRITES
+    function void request_enable(logic [7:0] value, longint cycle);
+      enable_window_t window;
+      for (int n = 0; n < CHANNELS; n++) begin
+        if (value[n] != requested[n]) begin
+          window.request = cycle;
+          window.closes = FAR_FUTURE;
+          window.value = value[n];
+          windows[n].push_back(window);
+          requested[n] = value[n];
+        end
+      end
+    endfunction
+
+    function void acknowledge_enable(longint cycle);
+      for (int n = 0; n < CHANNELS; n++) begin
+        foreach (windows[n][k]) begin
+          if (windows[n][k].closes == FAR_FUTURE) begin
+            windows[n][k].closes = cycle + DRAIN_CYCLES + START_CYCLES + ENABLE_SLACK;
+          end
+        end
+      end
+    endfunction
+
+    // RUNNING STATE
+    function void fill(int n, longint last, known_bit_t value);
+      for (longint at = run_known[n] + 1; at <= last; at++) begin
+        running[n][at % HISTORY_DEPTH] = value;
+      end
+      if (last > run_known[n]) begin
+        run_known[n] = last;
+        run_last[n] = value;
+      end
+    endfunction
+
+    // Windows that allow a change at some edge of (after, last]
+    function int windows_over(int n, longint after, longint last);
+      int count;
+      count = 0;
+      foreach (windows[n][k]) begin
+        if (windows[n][k].request < last && windows[n][k].closes > after) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    // One input cycle of a channel, in order, with what its output showed: with a valid input, out_valid
+    // is the running state at the clk edge before the input was taken
+    function void input_seen(int n, longint at, bit has_evidence, bit value);
+      int phase;
+      int count;
+      longint last_close;
+      bit open;
+      enable_window_t last_window;
+      known_bit_t gap_state;
+      phase = reset_phase(at);
+      if (phase != 0) begin
+        gap_state = windows_over(n, run_known[n], at - 1) == 0 ? run_last[n] : UNKNOWN;
+        fill(n, at - 1, gap_state);
+        if (phase == 1) begin
+          fill(n, at, gap_state == KNOWN_LOW ? KNOWN_LOW : UNKNOWN);
+        end else begin
+          while (windows[n].size() > 0 && windows[n][0].request < reset_first(at) - 1) begin
+            void'(windows[n].pop_front());
+          end
+          fill(n, at, KNOWN_LOW);
+        end
+        return;
+      end
+
+      count = windows_over(n, run_known[n], at);
+      if (has_evidence) begin
+        if (run_last[n] == known(value) && count <= 1) begin
+          fill(n, at, known(value));
+        end else begin
+          fill(n, at - 1, UNKNOWN);
+          fill(n, at, known(value));
+        end
+      end else if (count == 0) begin
+        fill(n, at, run_last[n]);
+      end else begin
+        // With no sample to show it, the state is the last request's once every window has closed
+        open = 0;
+        last_close = 0;
+        foreach (windows[n][k]) begin
+          if (windows[n][k].request < at && windows[n][k].closes > run_known[n]) begin
+            open |= windows[n][k].closes >= at;
+            last_close = windows[n][k].closes > last_close ? windows[n][k].closes : last_close;
+            last_window = windows[n][k];
+          end
+        end
+        if (!open) begin
+          if (count == 1 && run_last[n] == known(last_window.value)) begin
+            fill(n, at, run_last[n]);
+          end else begin
+            fill(n, last_close - 1, UNKNOWN);
+            fill(n, at, known(last_window.value));
+          end
+        end
+      end
+      while (windows[n].size() > 0 && windows[n][0].closes < run_known[n]) begin
+        void'(windows[n].pop_front());
+      end
+    endfunction
+
+    // TRIP STATE
+    function void trips_seen(longint at, known_bit_t value [CHANNELS]);
+      for (int n = 0; n < CHANNELS; n++) begin
+        tripped[n][at % HISTORY_DEPTH] = value[n];
+      end
+      trip_known = at;
+    endfunction
+
+    // PINS
+    function void pins_seen(bit [CHANNELS-1:0] pa_mute, bit alarm);
+      pin_sample_t sample;
+      pins_mute[reg_edges % HISTORY_DEPTH] = pa_mute;
+      pins_alarm[reg_edges % HISTORY_DEPTH] = alarm;
+      if (reg_edges <= MUTE_LATEST_EDGE) begin
+        return;
+      end
+      sample.reg_edge = reg_edges;
+      sample.pa_mute = pa_mute;
+      sample.alarm = alarm;
+      sample.mute_from = clk_before[(reg_edges - MUTE_LATEST_EDGE + 1) % HISTORY_DEPTH];
+      sample.alarm_from = clk_before[(reg_edges - ALARM_LATEST_EDGE + 1) % HISTORY_DEPTH];
+      sample.last = clk_before[(reg_edges - MUTE_EARLIEST_EDGE + 1) % HISTORY_DEPTH];
+      samples.push_back(sample);
+    endfunction
+
+    function known_bit_t mute_at(int n, longint at);
+      return mute_wanted(tripped[n][at % HISTORY_DEPTH], running[n][at % HISTORY_DEPTH]);
+    endfunction
+
+    function known_bit_t alarm_at(longint at);
+      known_bit_t each [CHANNELS];
+      for (int n = 0; n < CHANNELS; n++) begin
+        each[n] = tripped[n][at % HISTORY_DEPTH];
+      end
+      return alarm_wanted(each);
+    endfunction
+
+    function longint known_until();
+      longint last;
+      last = trip_known;
+      for (int n = 0; n < CHANNELS; n++) begin
+        if (run_known[n] < last) begin
+          last = run_known[n];
+        end
+      end
+      return last;
+    endfunction
+
+    // Changes of state whose both sides are known, to be found at the pins
+    function void scan_changes(longint last);
+      state_change_t change;
+      known_bit_t previous;
+      known_bit_t next;
+      for (longint at = scanned + 1; at <= last; at++) begin
+        for (int n = -1; n < CHANNELS; n++) begin
+          previous = n < 0 ? alarm_at(at - 1) : mute_at(n, at - 1);
+          next = n < 0 ? alarm_at(at) : mute_at(n, at);
+          if (previous == next) begin
+            continue;
+          end
+          // A newer change of the same output makes the older one's count meaningless
+          foreach (changes[k]) begin
+            if (changes[k].channel == n) begin
+              changes[k].at = -1;
+            end
+          end
+          if (previous != UNKNOWN && next != UNKNOWN) begin
+            change.channel = n;
+            change.at = at;
+            change.value = next == KNOWN_HIGH;
+            changes.push_back(change);
+          end
+        end
+      end
+      if (last > scanned) begin
+        scanned = last;
+      end
+    endfunction
+
+    // The reg_clk edge, counted from the change, at which the pin first shows the new value
+    function void count_changes();
+      state_change_t change;
+      longint base;
+      bit shown;
+      int edges;
+      for (int k = changes.size() - 1; k >= 0; k--) begin
+        change = changes[k];
+        if (change.at < 0) begin
+          changes.delete(k);
+          continue;
+        end
+        base = reg_before[change.at % HISTORY_DEPTH];
+        if (base + 7 > reg_edges) begin
+          continue;
+        end
+        edges = 7;
+        for (int e = 1; e <= 7; e++) begin
+          shown = change.channel < 0 ? pins_alarm[(base + e) % HISTORY_DEPTH] : pins_mute[(base + e) % HISTORY_DEPTH][change.channel];
+          if (shown == change.value) begin
+            edges = e;
+            break;
+          end
+        end
+        if (change.channel < 0 && change.value) begin
+          alarm_rise[edges]++;
+        end else if (change.channel < 0) begin
+          alarm_fall[edges]++;
+        end else if (change.value) begin
+          mute_rise[edges]++;
+        end else begin
+          mute_fall[edges]++;
+        end
+        changes.delete(k);
+      end
+    endfunction
+
+    function void judge(pin_sample_t sample);
+      bit may_high;
+      bit may_low;
+      known_bit_t wanted;
+      judged++;
+      for (int n = 0; n < CHANNELS; n++) begin
+        may_high = 0;
+        may_low = 0;
+        for (longint at = sample.mute_from; at <= sample.last; at++) begin
+          wanted = mute_at(n, at);
+          may_high |= wanted != KNOWN_LOW;
+          may_low |= wanted != KNOWN_HIGH;
+        end
+        if (may_high && may_low) begin
+          mute_free++;
+        end else begin
+          mute_fixed++;
+        end
+        if (sample.pa_mute[n] ? !may_high : !may_low) begin
+          fail($sformatf("reg_clk edge %0d: pa_mute[%0d] is %0b, the channel's state at clk edges %0d to %0d wants %0b",
+                         sample.reg_edge, n, sample.pa_mute[n], sample.mute_from, sample.last, !sample.pa_mute[n]));
+        end
+      end
+      may_high = 0;
+      may_low = 0;
+      for (longint at = sample.alarm_from; at <= sample.last; at++) begin
+        wanted = alarm_at(at);
+        may_high |= wanted != KNOWN_LOW;
+        may_low |= wanted != KNOWN_HIGH;
+      end
+      if (may_high && may_low) begin
+        alarm_free++;
+      end else begin
+        alarm_fixed++;
+      end
+      if (sample.alarm ? !may_high : !may_low) begin
+        fail($sformatf("reg_clk edge %0d: alarm is %0b, the trips at clk edges %0d to %0d want %0b", sample.reg_edge,
+                       sample.alarm, sample.alarm_from, sample.last, !sample.alarm));
+      end
+    endfunction
+
+    // Everything that the state known so far decides
+    function void update();
+      longint last;
+      last = known_until();
+      scan_changes(last);
+      count_changes();
+      while (samples.size() > 0 && samples[0].last <= last) begin
+        judge(samples.pop_front());
+      end
+      if (samples.size() > 0 && clk_edges - samples[0].last > HISTORY_DEPTH / 2) begin
+        fail($sformatf("bench: pa_mute monitor stalled at clk edge %0d", known_until()));
+        samples.delete();
+      end
+    endfunction
+
+    function string counts(int values [8]);
+      string text;
+      text = "";
+      for (int e = 1; e < 8; e++) begin
+        if (values[e] > 0) begin
+          text = {text, $sformatf(" edge %0d: %0d", e, values[e])};
+        end
+      end
+      return text == "" ? " none" : text;
+    endfunction
+
+    function void report();
+      $display("pa_mute monitor: %0d reg_clk edges judged, %0d left; pa_mute fixed %0d times, free %0d; alarm fixed %0d, free %0d",
+               judged, samples.size(), mute_fixed, mute_free, alarm_fixed, alarm_free);
+      $display("pa_mute rose at reg_clk%s", counts(mute_rise));
+      $display("pa_mute fell at reg_clk%s", counts(mute_fall));
+      $display("alarm rose at reg_clk%s", counts(alarm_rise));
+      $display("alarm fell at reg_clk%s", counts(alarm_fall));
+      if (samples.size() > 16) begin
+        fail($sformatf("bench: %0d reg_clk edges of pa_mute and alarm were never judged", samples.size()));
+      end
+    endfunction
+  endclass
+
   // PAGE STATE BY CYCLE
   class page_history;
     int active [HISTORY_DEPTH];
diff -u a/tb/dpd_tb_tests.sv b/tb/dpd_tb_tests.sv
--- a/tb/dpd_tb_tests.sv
+++ b/tb/dpd_tb_tests.sv
@@ -804,9 +804,7 @@
       write_expect(ADDRESS_LINK_DATA_LO, rng.word32(), 0);
       write_expect(ADDRESS_LINK_DATA_HI, rng.word32(), 1);
       wait_cycles(40);
-      if (pins.pa_mute !== 8'h00 || pins.alarm !== 1'b0) begin
-        fail($sformatf("cycle %0d: pa_mute 0x%02h alarm %0b after a main reset", cycle, pins.pa_mute, pins.alarm));
-      end
+      expect_pins(8'hFF, 0, "after a main reset");
 
       // Page 0 as it was before the reset, then the other pages
       start_traffic(8'hFF);
@@ -1034,6 +1032,12 @@
           if (!sequencer.armed && rng.chance(60)) begin
             write_expect(ADDRESS_PAGE_ARM, 32'(rng.range(1, 3)), 0);
           end
+          if (rng.chance(50)) begin
+            write_register(ADDRESS_THRESH + rng.below(7), 32'(rng.range(2000, 32767)));
+          end
+          if (rng.chance(30)) begin
+            write_register(ADDRESS_ALARM, 32'(rng.below(128)));
+          end
           wait_cycles(rng.range(0, 40));
 
           // The transfer, and a reset that starts in one of its cycles
@@ -1083,6 +1087,9 @@
             fail($sformatf("cycle %0d: THRESH7 read 0x%08h, then 0x%08h", cycle, first, value));
           end
           wait_cycles(MAIN_RESET_CYCLES + 4);
+          if (kind != 1) begin
+            expect_pins(8'hFF, 0, "after a main reset at its minimum length");
+          end
           scoreboard.peaks[7].threshold = int'(first);
           case (rng.below(3))
             0: read_register(ADDRESS_PAGE_STATUS, value);
@@ -1337,8 +1344,219 @@
       wait_cycles(200);
     endtask
 
+    // PA MUTE AND ALARM
+    task expect_pins(logic [7:0] mute, bit alarm, string where);
+      if (pins.pa_mute !== mute || pins.alarm !== alarm) begin
+        fail($sformatf("cycle %0d: pa_mute 0x%02h alarm %0b %s, expected 0x%02h and %0b", cycle, pins.pa_mute, pins.alarm,
+                       where, mute, alarm));
+      end
+    endtask
+
+    // Channels of the mask running and untripped once every start and drain has ended
+    task settle_mute(logic [7:0] mask);
+      settle_channels(mask);
+      expect_pins(~mask, 0, $sformatf("with channels 0x%02h running", mask));
+    endtask
+
+    // The channel stops with loud samples in the last cycles before it, so that it trips while draining.
+    // lead is the number of cycles from the request to the stop, as measured on an earlier stop.
+    task stop_with_loud_tail(int n, logic [7:0] mask, longint lead);
+      longint loud_from;
+      loud_from = cycle + lead - 10;
+      fork
+        begin
+          while (cycle < loud_from) begin
+            @(negedge pins.clk);
+          end
+          generator[n].small_limit = 20000;
+          wait_cycles(30);
+          generator[n].small_limit = 1000;
+        end
+      join_none
+      enable_channels(mask);
+    endtask
+
+    task test_mute();
+      logic [31:0] value;
+      logic [7:0] mask;
+      logic [7:0] next_mask;
+      longint requested;
+      longint lead;
+      int drain_trips;
+      bit acked;
+      bit error;
+      longint acknowledged;
+
+      // Page 0 is loaded too, because the main resets at the end make it active again and its memories
+      // hold no known data until they are written.
+      load_pages(4'b0011, TAPS_IDENTITY, 0, 1);
+      set_valid(VALID_ALWAYS, AMPLITUDE_SMALL);
+      for (int n = 0; n < CHANNELS; n++) begin
+        generator[n].small_limit = 1000;
+      end
+      read_expect(ADDRESS_ID, ID_VALUE);
+      expect_pins(8'hFF, 0, "with every channel off");
+
+      // Each channel started and stopped alone in mid-traffic, the others in a random pattern
+      mask = 8'(rng.below(256));
+      start_traffic(mask);
+      expect_pins(~mask, 0, "after the first start");
+      for (int n = 0; n < CHANNELS; n++) begin
+        next_mask = mask ^ (8'h01 << n);
+        enable_channels(next_mask);
+        settle_mute(next_mask);
+        wait_cycles(rng.range(0, 60));
+        enable_channels(mask);
+        settle_mute(mask);
+      end
+
+      // Writes that find a channel starting or draining
+      for (int k = 0; k < 8; k++) begin
+        next_mask = mask ^ (8'h01 << k);
+        enable_channels(next_mask);
+        wait_cycles(rng.range(0, 12));
+        enable_channels(mask);
+        wait_cycles(PIN_LATENCY + DRAIN_CYCLES + START_CYCLES + 16);
+      end
+      settle_mute(mask);
+
+      // Trips while running, at any phase of reg_clk, then a clear while running
+      start_traffic(8'hFF);
+      for (int n = 0; n < CHANNELS; n++) begin
+        write_register(ADDRESS_THRESH + n, 32'd3000);
+      end
+      for (int k = 0; k < 16; k++) begin
+        wait_cycles(rng.below(6));
+        generator[k % CHANNELS].small_limit = 20000;
+        wait_cycles(PIN_LATENCY + 4);
+        generator[k % CHANNELS].small_limit = 1000;
+        wait_cycles(PIN_LATENCY);
+        write_register(ADDRESS_ALARM, 32'h01 << (k % CHANNELS));
+        wait_cycles(20);
+      end
+      expect_pins(8'h00, 0, "after each channel tripped and was cleared");
+      wait_cycles(rng.below(6));
+      generator[2].small_limit = 20000;
+      generator[5].small_limit = 20000;
+      wait_cycles(100);
+      generator[2].small_limit = 1000;
+      generator[5].small_limit = 1000;
+      wait_cycles(60);
+      expect_pins(8'h24, 1, "after channels 2 and 5 tripped while running");
+      read_expect(ADDRESS_ALARM, 32'h24);
+      write_register(ADDRESS_ALARM, 32'h04);
+      wait_cycles(60);
+      expect_pins(8'h20, 1, "after the clear of channel 2");
+      write_register(ADDRESS_ALARM, 32'h20);
+      wait_cycles(60);
+      expect_pins(8'h00, 0, "after the clear of channel 5");
+
+      // A trip while draining on each channel, then a clear of the stopped channel
+      drain_trips = 0;
+      for (int n = 0; n < CHANNELS; n++) begin
+        requested = cycle;
+        enable_channels(8'hFF & ~(8'h01 << n));
+        settle_mute(8'hFF & ~(8'h01 << n));
+        lead = scoreboard.stop_seen[n] - requested;
+        enable_channels(8'hFF);
+        settle_mute(8'hFF);
+        wait_cycles(rng.range(0, 20));
+        stop_with_loud_tail(n, 8'hFF & ~(8'h01 << n), lead);
+        settle_channels(8'hFF & ~(8'h01 << n));
+        if (scoreboard.peaks[n].tripped && scoreboard.trip_change[n] > scoreboard.stop_seen[n]) begin
+          drain_trips++;
+        end else begin
+          $display("NOTE: cycle %0d channel %0d: no trip while draining (stopped at input cycle %0d, lead %0d)", cycle, n,
+                   scoreboard.stop_seen[n], lead);
+        end
+        expect_pins(8'h01 << n, scoreboard.peaks[n].tripped, "with one channel stopped after its trip");
+        read_register(ADDRESS_ALARM, value);
+
+        // The clear of a stopped channel: alarm falls, pa_mute stays
+        write_register(ADDRESS_ALARM, 32'h01 << n);
+        for (int k = 0; k < 12; k++) begin
+          @(negedge pins.reg_clk);
+          if (pins.pa_mute[n] !== 1'b1) begin
+            fail($sformatf("cycle %0d: pa_mute[%0d] fell after an ALARM clear of the stopped channel", cycle, n));
+          end
+        end
+        expect_pins(8'h01 << n, 0, "after the ALARM clear of a stopped channel");
+        read_expect(ADDRESS_ALARM, 0);
+        enable_channels(8'hFF);
+        settle_mute(8'hFF);
+      end
+      $display("mute: %0d of %0d channels tripped while draining", drain_trips, CHANNELS);
+      if (drain_trips < CHANNELS / 2) begin
+        fail($sformatf("coverage: only %0d channels tripped while draining", drain_trips));
+      end
+
+      // Each reset at its minimum length from a random start in mid-traffic, then a read in its first cycle
+      for (int round = 0; round < 9; round++) begin
+        int kind;
+        logic [7:0] mute_before;
+        bit alarm_before;
+        kind = round % 3;
+        mask = 8'(rng.below(256));
+        enable_channels(mask);
+        for (int n = 0; n < CHANNELS; n++) begin
+          write_register(ADDRESS_THRESH + n, rng.chance(40) ? 32'd3000 : 32'h7FFF);
+        end
+        wait_cycles(rng.below(6));
+        for (int n = 0; n < CHANNELS; n++) begin
+          generator[n].small_limit = 20000;
+        end
+        wait_cycles(rng.range(40, 120));
+        for (int n = 0; n < CHANNELS; n++) begin
+          generator[n].small_limit = 1000;
+        end
+        wait_cycles(PIN_LATENCY + DRAIN_CYCLES + START_CYCLES + 40);
+        mute_before = pins.pa_mute;
+        alarm_before = pins.alarm;
+        reset_done = 0;
+        fork
+          begin
+            wait_cycles(rng.below(8));
+            case (kind)
+              0: main_reset_pulse(MAIN_RESET_CYCLES);
+              1: register_reset_pulse(REGISTER_RESET_CYCLES);
+              default: both_resets_pulse();
+            endcase
+            reset_done = 1;
+          end
+        join_none
+        wait (reset_done);
+        @(negedge pins.reg_clk);
+        reg_transfer(0, ADDRESS_ID, 0, 400, acked, value, error, requested, acknowledged);
+        if (!acked || error || value != ID_VALUE) begin
+          fail($sformatf("cycle %0d: ID read in the first cycle after a reset: acked %0b error %0b value 0x%08h", cycle, acked,
+                         error, value));
+        end
+        if (kind == 1) begin
+          expect_pins(mute_before, alarm_before, "after a register reset alone");
+        end else begin
+          expect_pins(8'hFF, 0, "after a main reset");
+          read_expect(ADDRESS_ALARM, 0);
+          read_expect(ADDRESS_CHAN_STATUS, 0);
+        end
+      end
+      start_traffic(8'hFF);
+      expect_pins(8'h00, 0, "with every channel running");
+    endtask
+
+    // One test, or several joined by + that run one after the other
     virtual task run_test();
-      case (test_name)
+      int start;
+      start = 0;
+      for (int k = 0; k <= test_name.len(); k++) begin
+        if (k == test_name.len() || test_name[k] == "+") begin
+          run_one(test_name.substr(start, k - 1));
+          start = k + 1;
+        end
+      end
+    endtask
+
+    task run_one(string name);
+      case (name)
         "workload": test_workload();
         "regions": test_regions();
         "gaps": test_gaps();
@@ -1351,7 +1569,8 @@
         "register_reset": test_register_reset();
         "reset_sweep": test_reset_sweep();
         "reset_stations": test_reset_stations();
-        default: fail($sformatf("no test named %s", test_name));
+        "mute": test_mute();
+        default: fail($sformatf("no test named %s", name));
       endcase
     endtask
   endclass
