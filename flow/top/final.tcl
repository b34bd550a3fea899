source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
source $::env(FLOW_ROOT)/top/corners.tcl
source $::env(FLOW_ROOT)/top/report.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set output [file rootname $::env(OUTPUT_DB)]

read_db $::env(INPUT_DB)
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]

# FILL
# Rows hold cells of all three Vt flavours, and the filler placer wants fillers of each flavour's implant
set fillers {}
foreach flavour {L R SL} {
  lappend fillers {*}[lmap name $fill_cells { regsub {_L$} $name _$flavour }]
}
filler_placement $fillers
global_connect
connect_held_supplies
check_supplies
check_placement -verbose

# SPEF can't tell the nodes of a net from the pins of an instance of the same name, so such a net gets a
# suffix
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}

# The database and the DEF are written ahead of extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $output.def
write_verilog $output.v

# TIMING ON EXTRACTED PARASITICS
read_top_libraries {SS FF}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
foreach corner {SS FF} {
  read_spef -corner $corner $output.spef
}
# After the wires, as in the ECO and at sign-off
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage 9_final
