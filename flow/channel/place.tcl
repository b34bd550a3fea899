source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/channel/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
read_libraries SS
read_constraints $::env(SDC_FILE)
free_scan_enable
set_platform_rc
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_place
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 $layer_adjustment

# REPAIR AT SS
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns_percent
detailed_placement
estimate_parasitics -placement

# REPORTS
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/6_place_setup.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end > $report_dir/6_place_endpoints.rpt
report_design_area
report_cell_usage -file $report_dir/6_place_cells.rpt

set block [ord::get_db_block]
set core [$block getCoreArea]
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "Placed: %d cells, %.1f%% SLVT, utilization %.2f%%" $cells [expr {100.0 * $slvt / $cells}] \
  [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]]

# LEGALITY
if {[catch {check_placement -verbose} message]} {
  write_db [file rootname $::env(OUTPUT_DB)]-failed.odb
  error $message
}

write_db $::env(OUTPUT_DB)
