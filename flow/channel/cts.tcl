source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/channel/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
read_libraries {SS FF}
read_constraints $::env(SDC_FILE)
free_scan_enable
set_platform_rc
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_place
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 $layer_adjustment
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The register files' clock pins leave the net while the tree is built, so that the builder balances the
# flip-flops alone. They come back on an early branch below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks [list $inst $pin [$iterm getNet]]
    $iterm disconnect
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]

# EARLY BRANCH
# Each clock pin of a register file gets a buffer of its own beside the pin, driven from the tree net
# macro_branch_levels buffers above the leaf net of the nearest flip-flop on its own clock. It is clocked
# ahead of the flip-flops that drive its inputs by about one buffer, which covers most of the register
# file's 50-ps hold at FF; hold repair closes the rest. The buffer keeps the pin's load and wire off the tree.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc upstream_net {net levels root} {
  for {set level 0} {$level < $levels && $net ne $root} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set branch_master [[ord::get_db] findMaster $macro_branch_buffer]
foreach entry $macro_clocks {
  lassign $entry inst pin root
  set pin_box [[$inst findITerm $pin] getBBox]
  set best ""
  set best_distance 1e12
  foreach inst_other [$block getInsts] {
    set master [$inst_other getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set clock_term [$inst_other findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    set net [$clock_term getNet]
    if {[upstream_net $net 16 $root] ne $root} continue
    lassign [$inst_other getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} { error "no flip-flop on the clock of [$inst getName]/$pin" }
  set branch [upstream_net $best $macro_branch_levels $root]

  set name "clkbuf_early_[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_$pin"
  set buffer [odb::dbInst_create $block $branch_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  $buffer setLocation [expr {[$pin_box xMax] + [dbu 1.0]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]/$pin on $name from [$branch getName]"
}
global_connect
detailed_placement

# TIMING AFTER THE TREE
# The port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} > $report_dir/7_cts_before_repair.rpt

# REPAIR
repair_timing -setup -repair_tns $repair_tns_percent -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
estimate_parasitics -placement

# REPORTS
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/7_cts_hold.rpt
report_clock_skew -setup > $report_dir/7_cts_skew.rpt

if {[catch {check_placement -verbose} message]} {
  write_db [file rootname $::env(OUTPUT_DB)]-failed.odb
  error $message
}
write_db $::env(OUTPUT_DB)
