diff -ru a/flow/constraints/dpd_top.func.sdc b/flow/constraints/dpd_top.func.sdc
--- a/flow/constraints/dpd_top.func.sdc
+++ b/flow/constraints/dpd_top.func.sdc
@@ -70,7 +70,7 @@
 # CLOCK CROSSINGS
 # Register-port handshake. Synthesis names each launching register after the top-level net that it drives.
 set register_launch [get_cells {request$* reset_seen$* request_write$* request_addr* request_wdata*}]
-set main_launch [get_cells {acknowledge$* ready$* response_rdata* response_error$* g_channel*.u_peak_monitor.tripped$*}]
+set main_launch [get_cells {acknowledge$* ready$* response_rdata* response_error$* g_channel*.u_peak_monitor.tripped$* g_channel*.u_peak_monitor.mute_request$*}]
 
 # reg_clk to clk: request and reset_seen enter two-flop synchronizers, and the request fields are held from
 # before the request rises until its acknowledge, so one clk period bounds each path within the first stage
@@ -78,8 +78,8 @@
 # Hold has no meaning between the two asynchronous clocks
 set_false_path -hold -from $register_launch -to [get_clocks clk]
 
-# clk to reg_clk: acknowledge, ready and the trip levels enter synchronizers, and the response fields are
-# held until the acknowledge falls, so the same bound applies
+# clk to reg_clk: acknowledge, ready, the trip levels and the mute requests enter synchronizers, and the
+# response fields are held until the acknowledge falls, so the same bound applies
 set_max_delay 813.8 -ignore_clock_latency -from $main_launch -to [get_clocks reg_clk]
 # Hold has no meaning between the two asynchronous clocks
 set_false_path -hold -from $main_launch -to [get_clocks reg_clk]
diff -ru a/flow/constraints/dpd_top.shift.sdc b/flow/constraints/dpd_top.shift.sdc
--- a/flow/constraints/dpd_top.shift.sdc
+++ b/flow/constraints/dpd_top.shift.sdc
@@ -66,7 +66,7 @@
 # CLOCK CROSSINGS
 # Register-port handshake. Synthesis names each launching register after the top-level net that it drives.
 set register_launch [get_cells {request$* reset_seen$* request_write$* request_addr* request_wdata*}]
-set main_launch [get_cells {acknowledge$* ready$* response_rdata* response_error$* g_channel*.u_peak_monitor.tripped$*}]
+set main_launch [get_cells {acknowledge$* ready$* response_rdata* response_error$* g_channel*.u_peak_monitor.tripped$* g_channel*.u_peak_monitor.mute_request$*}]
 
 # reg_clk to clk: request and reset_seen enter two-flop synchronizers, and the request fields are held from
 # before the request rises until its acknowledge, so one clk period bounds each path within the first stage
@@ -74,8 +74,8 @@
 # Hold has no meaning between the two asynchronous clocks
 set_false_path -hold -from $register_launch -to [get_clocks clk]
 
-# clk to reg_clk: acknowledge, ready and the trip levels enter synchronizers, and the response fields are
-# held until the acknowledge falls, so the same bound applies
+# clk to reg_clk: acknowledge, ready, the trip levels and the mute requests enter synchronizers, and the
+# response fields are held until the acknowledge falls, so the same bound applies
 set_max_delay 813.8 -ignore_clock_latency -from $main_launch -to [get_clocks reg_clk]
 # Hold has no meaning between the two asynchronous clocks
 set_false_path -hold -from $main_launch -to [get_clocks reg_clk]
