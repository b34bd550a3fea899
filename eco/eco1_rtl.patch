diff -u a/rtl/top/dpd_peak_monitor.sv b/rtl/top/dpd_peak_monitor.sv
--- a/rtl/top/dpd_peak_monitor.sv
+++ b/rtl/top/dpd_peak_monitor.sv
@@ -10,9 +10,11 @@
   input  logic        threshold_write,
   input  logic [14:0] threshold_data,
   input  logic        clear,
+  input  logic        running,
 
   output logic        mute_data,     // zero this sample at the second station
   output logic        tripped,
+  output logic        mute_request,  // to the pa_mute synchronizer
   output logic [14:0] peak,
   output logic [14:0] threshold
 );
@@ -63,6 +65,17 @@
     end
   end
 
+  // MUTE REQUEST
+  // The pa_mute synchronizer's first stage must see one flip-flop and no
+  // logic, so the OR of trip and stopped channel is registered here.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      mute_request <= 1'b1;
+    end else begin
+      mute_request <= tripped | ~running;
+    end
+  end
+
   // PEAK
   // Magnitudes, level and peak take one stage each. A clear empties the
   // level stage as well as the peak, so the peak counts exactly the samples
diff -u a/rtl/top/dpd_reg_exec.sv b/rtl/top/dpd_reg_exec.sv
--- a/rtl/top/dpd_reg_exec.sv
+++ b/rtl/top/dpd_reg_exec.sv
@@ -45,7 +45,7 @@
   input  logic [7:0][14:0] threshold
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h5344_0001;
+  localparam logic [31:0] DESIGN_ID = 32'h5344_0002;
 
   localparam logic [11:0] ADDRESS_ID           = 12'h000;
   localparam logic [11:0] ADDRESS_CHAN_ENABLE  = 12'h001;
diff -u a/rtl/top/dpd_reg_port.sv b/rtl/top/dpd_reg_port.sv
--- a/rtl/top/dpd_reg_port.sv
+++ b/rtl/top/dpd_reg_port.sv
@@ -28,6 +28,7 @@
 
   // Alarm copies
   input  logic [7:0]  tripped,
+  input  logic [7:0]  mute_request,
   output logic [7:0]  pa_mute,
   output logic        alarm
 );
@@ -35,6 +36,7 @@
   logic acknowledge_sync;
   logic ready_sync;
   logic start;
+  logic [7:0] trip_copy;
 
   // SYNCHRONIZERS
   dpd_sync #(
@@ -54,16 +56,24 @@
   );
 
   // The register reset does not reach these copies, so a register reset
-  // alone never unmutes a power amplifier.
+  // alone never unmutes a power amplifier or clears the alarm.
   dpd_sync #(
     .WIDTH (8)
   ) u_mute_sync (
     .clk (reg_clk),
-    .d   (tripped),
+    .d   (mute_request),
     .q   (pa_mute)
   );
 
-  assign alarm = |pa_mute;
+  dpd_sync #(
+    .WIDTH (8)
+  ) u_trip_sync (
+    .clk (reg_clk),
+    .d   (tripped),
+    .q   (trip_copy)
+  );
+
+  assign alarm = |trip_copy;
 
   // REQUEST
   // A new request waits for the main domain to be ready and for the
diff -u a/rtl/top/dpd_top.sv b/rtl/top/dpd_top.sv
--- a/rtl/top/dpd_top.sv
+++ b/rtl/top/dpd_top.sv
@@ -109,6 +109,7 @@
   logic [31:0]      response_rdata;
   logic             response_error;
   logic [7:0]       tripped;
+  logic [7:0]       mute_request;
 
   dpd_reg_port u_reg_port (
     .reg_clk        (reg_clk),
@@ -130,6 +131,7 @@
     .response_rdata (response_rdata),
     .response_error (response_error),
     .tripped        (tripped),
+    .mute_request   (mute_request),
     .pa_mute        (pa_mute),
     .alarm          (alarm)
   );
@@ -372,8 +374,10 @@
       .threshold_write (threshold_write[n]),
       .threshold_data  (command_data[14:0]),
       .clear           (alarm_clear[n]),
+      .running         (running[n]),
       .mute_data       (mute_data),
       .tripped         (tripped[n]),
+      .mute_request    (mute_request[n]),
       .peak            (peak[n]),
       .threshold       (threshold[n])
     );
