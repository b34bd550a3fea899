source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/corners.tcl
set corner $::env(CORNER)
set output $::env(OUTPUT)

# One corner in this session, the partitions taking their view of the same corner
read_db $::env(INPUT_DB)
read_top_libraries [list $corner]

# The port drivers stay out of the constraints, since write_timing_model would add the clock driver's delay to
# every arc
set sdc_text {}
set file [open $::env(SDC_FILE)]
foreach line [split [read $file] "\n"] {
  if {![string match set_driving_cell* $line]} { lappend sdc_text $line }
}
close $file
set model_sdc [file rootname $output].model.sdc
set file [open $model_sdc w]
puts $file [join $sdc_text "\n"]
close $file

set ::clock_tree_built 1
read_constraints $model_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $output
file delete $model_sdc
