source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/channel/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
read_libraries SS
read_constraints $::env(SDC_FILE)
set_platform_rc
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_place
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 $layer_adjustment

# GLOBAL PLACEMENT
# The synthesis buffers go, and the resizer buffers again from placed wires
remove_buffers
global_placement -timing_driven -density $place_density

# The hold room east of the macros has served the placer. The legalizer takes any blockage as a hard one,
# so it goes before legalization, and the hold buffers of the clock tree stage find the room empty.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

source $::env(FLOW_ROOT)/channel/stitch.tcl
repair_tie_fanout -separation 1.0 [join $tie_high /]
repair_tie_fanout -separation 1.0 [join $tie_low /]

# CONSTRAINT CHECK
# Every endpoint is timed, every port has its delay, and no clock is missing
set check_file $report_dir/5_global_place_check_setup.rpt
check_setup -verbose > $check_file
set file [open $check_file]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} { error "check_setup:\n$findings" }

# PORT BUFFERS
# With the enable free, so that its port gets a buffer too
free_scan_enable
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $::env(OUTPUT_DB)
