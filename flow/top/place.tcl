source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
read_libraries SS
foreach lib $::env(BLOCK_LIBS) { read_liberty -corner SS $lib }
read_constraints $::env(SDC_FILE)
set_platform_rc
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_place
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The synthesis buffers go, and the resizer buffers again from placed wires. Rows exist only in the
# strips and channels, so every cell and repeater lands there.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density

source $::env(FLOW_ROOT)/top/stitch.tcl
repair_tie_fanout -separation 1.0 [join $tie_high /]
repair_tie_fanout -separation 1.0 [join $tie_low /]

# CONSTRAINT CHECK
# Every endpoint is timed, every port has its delay, and no clock is missing
set check_file $report_dir/5_place_check_setup.rpt
check_setup -verbose > $check_file
set file [open $check_file]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} { error "check_setup:\n$findings" }

# PORT BUFFERS
# With the enable free, so that its port gets a buffer too
free_scan_enable
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
estimate_parasitics -placement

# No cell stands on a partition
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getBBox] }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach partition $partitions {
    if {[$box xMin] < [$partition xMax] && [$partition xMin] < [$box xMax] && [$box yMin] < [$partition yMax] && [$partition yMin] < [$box yMax]} {
      error "[$inst getName] stands on a partition"
    }
  }
}

# REPORTS
# Worst setup slack by endpoint class; the partitions count with the setup of their timing view.
report_worst_slack -max
report_tns -max
proc worst_slack {pins} {
  set slack inf
  foreach path [find_timing_paths -to $pins -path_delay max -sort_by_slack -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
set partition_inputs [get_pins -of_objects [get_cells u_channel*] -filter "direction == input"]
foreach {label pins} [list "top registers" [get_pins */D] "top outputs" [all_outputs] "partition inputs" $partition_inputs] {
  puts [format "Worst setup slack to %s: %.1f ps" $label [worst_slack $pins]]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/5_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $report_dir/5_place_endpoints.rpt
report_design_area
report_cell_usage -file $report_dir/5_place_cells.rpt

set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $cell_area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + $cell_area}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "Placed: %d top cells, %.1f um2, %.1f%% SLVT, %.1f%% of the area outside the partitions" \
  $cells $area [expr {100.0 * $slvt / $cells}] [expr {100 * $area / $free_area}]]

write_db $::env(OUTPUT_DB)
