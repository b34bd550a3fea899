source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/channel/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
read_libraries {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
set_platform_rc
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_place
set_routing_layers -signal M2-M5 -clock M4-M5
# M2 and M3 carry the pin access and filled to 35% and 44% at a flat 0.25, against 12% and 8% on M4 and
# M5, and detailed routing met 12,000 violations on M2 and M3. Less of M2 and M3 pushes the long routes up.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M5 0.2

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $report_dir/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON ROUTED WIRES
# Setup is not repaired here. The global router's parasitics read 40 ps worse than the placement's on the
# same paths, and repair with incremental routing took over 15 minutes without a first result, so the last
# setup misses are closed after extraction on the routed database.
repair_design
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_repair.rpt
estimate_parasitics -global_routing

# REPORTS
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/8_global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/8_global_route_hold.rpt

if {[catch {check_placement -verbose} message]} {
  write_db [file rootname $::env(OUTPUT_DB)]-failed.odb
  error $message
}
write_db $::env(OUTPUT_DB)

