source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/common/vt_swap.tcl
source $::env(FLOW_ROOT)/channel/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
read_libraries {SS FF}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_THREADS)

# EXTRACTED TIMING
set spef [file rootname $::env(OUTPUT_DB)]_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} { read_spef -corner $corner $spef }
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# VT SWAPS
vt_swap_eco $::env(SWAP_FILE)
