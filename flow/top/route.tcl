source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
set_thread_count $::env(NUM_THREADS)
if {![grt::have_routes]} { error "the database has no global routes" }

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $htree_layers
# ROUTE_ITERATIONS, when make gives it, caps the router's repair passes for a quick run.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : $route_iterations}]
detailed_route -droute_end_iter $iterations -output_drc $report_dir/8_route_drc.rpt -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations after at most $iterations repair passes"

# A route with violations left is unfinished: the stage fails, and keeps the database aside for the report.
if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT_DB)]_violations.odb
  error "the router left $violations violations ($report_dir/8_route_drc.rpt)"
}
write_db $::env(OUTPUT_DB)
