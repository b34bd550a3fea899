source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/channel/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# FILL
# Rows hold cells of all three Vt flavours, and the filler placer wants fillers of each flavour's implant
set fillers {}
foreach flavour {L R SL} {
  lappend fillers {*}[lmap name $fill_cells { string cat $name $flavour }]
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} message]} { error $message }

# OUTPUTS
set output [file rootname $::env(OUTPUT_DB)]
write_db $::env(OUTPUT_DB)
write_def $output.def
write_verilog -remove_cells [list {*}[lmap name $fill_cells { string cat $name * }] TAPCELL*] $output.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef

# TIMING ON THE EXTRACTED WIRES
read_libraries {SS FF}
foreach corner {SS FF} { read_spef -corner $corner $output.spef }
# After the wires, as in the ECO and at sign-off, so that the port delays count from the true mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1]
    puts [format "10_final %s %s: worst slack %.2f ps" $corner $delay [get_property [lindex $paths 0] slack]]
  }
}
# INSERTION
# Mean, least and greatest arrival of the clock's active edge at the flip-flops and at the register files,
# a line for each corner, for the top's tree. The latencies come from the sign-off file that the SDC sources.
# Read on the extracted wires: the clock-tree stage's estimate, which the top used until top-route-7, was
# 19.7 ps over them at SS (309.2 against 289.5 ps), and a top balanced to it clocked its flip-flops 31 ps
# after the partitions' (flat clock tree on top-route-6), so that its port budgets counted from 31 ps later
# than flat timing's.
set arrivals [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set group [expr {[string match fakeregfile* [[[$pin instance] cell] name]] ? "macros" : "flops"}]
  dict for {corner seconds} $corners { dict lappend arrivals "$corner $group" [expr {$seconds * 1e12}] }
}
set file [open $report_dir/clock_insertion_routed.txt w]
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  puts $file [format "%s mean %.1f min %.1f max %.1f count %d" $key \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
close $file
puts [exec cat $report_dir/clock_insertion_routed.txt]

report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/10_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/10_final_hold.rpt

