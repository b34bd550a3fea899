diff -u a/model/dpd_ref_pkg.sv b/model/dpd_ref_pkg.sv
--- a/model/dpd_ref_pkg.sv
+++ b/model/dpd_ref_pkg.sv
@@ -15,6 +15,7 @@
   localparam int CHAIN_CYCLES = 8;
   localparam int MAIN_RESET_CYCLES = 16;
   localparam int RESET_ZERO_EDGE = 4;       // clk edge after rst_n falls from which every output is zero
+  localparam int RESET_CLEAR_EDGE = 4;      // clk edge after rst_n falls at which trips clear and channels stop
   localparam int REGISTER_RESET_CYCLES = 4;
 
   // REGISTER MAP
@@ -29,9 +30,16 @@
   localparam logic [11:0] ADDRESS_ALARM = 12'h010;
   localparam logic [11:0] ADDRESS_PEAK = 12'h020;
   localparam logic [11:0] ADDRESS_THRESH = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h5344_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5344_0002;
   localparam int THRESH_RESET = 32767;
 
+  // PA MUTE AND ALARM
+  // Rising reg_clk edges after the clk edge at which a trip or a running state changes
+  localparam int MUTE_EARLIEST_EDGE = 2;
+  localparam int MUTE_LATEST_EDGE = 3;
+  localparam int ALARM_EARLIEST_EDGE = 2;
+  localparam int ALARM_LATEST_EDGE = 3;
+
   // Write-link chain order, source first
   localparam int CHAIN_ORDER [CHANNELS] = '{0, 1, 3, 2, 4, 5, 7, 6};
 
@@ -422,6 +430,49 @@
     endfunction
   endclass
 
+  // A bit that the bench knows, or not, at some clk edge
+  typedef enum bit [1:0] {
+    KNOWN_LOW,
+    KNOWN_HIGH,
+    UNKNOWN
+  } known_bit_t;
+
+  function automatic known_bit_t known(bit value);
+    return value ? KNOWN_HIGH : KNOWN_LOW;
+  endfunction
+
+  function automatic known_bit_t known_or(known_bit_t a, known_bit_t b);
+    if (a == KNOWN_HIGH || b == KNOWN_HIGH) begin
+      return KNOWN_HIGH;
+    end
+    if (a == KNOWN_LOW && b == KNOWN_LOW) begin
+      return KNOWN_LOW;
+    end
+    return UNKNOWN;
+  endfunction
+
+  function automatic known_bit_t known_not(known_bit_t a);
+    if (a == UNKNOWN) begin
+      return UNKNOWN;
+    end
+    return a == KNOWN_HIGH ? KNOWN_LOW : KNOWN_HIGH;
+  endfunction
+
+  // pa_mute[n]: the channel has tripped or is not running
+  function automatic known_bit_t mute_wanted(known_bit_t tripped, known_bit_t running);
+    return known_or(tripped, known_not(running));
+  endfunction
+
+  // alarm: some channel has tripped, whatever runs
+  function automatic known_bit_t alarm_wanted(known_bit_t tripped [CHANNELS]);
+    known_bit_t any;
+    any = KNOWN_LOW;
+    for (int n = 0; n < CHANNELS; n++) begin
+      any = known_or(any, tripped[n]);
+    end
+    return any;
+  endfunction
+
   // PEAK MONITOR
   class peak_model;
     int peak;
