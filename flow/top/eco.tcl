source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/common/vt_swap.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
source $::env(FLOW_ROOT)/top/corners.tcl
source $::env(FLOW_ROOT)/top/report.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
set_thread_count $::env(NUM_THREADS)
read_top_libraries {SS FF}

# EXTRACTED TIMING
set spef [file rootname $::env(OUTPUT_DB)]_before.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} { read_spef -corner $corner $spef }
# The constraints after the wires, as sign-off reads them, so that the port delays count from the register
# nearest the true mean clock arrival (the partition's ECO read its inputs 17.5 ps early the other way round)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  puts [format "Before the ECO at %s: worst setup %.1f ps, worst hold %.1f ps" $corner [worst_slack max $corner] [worst_slack min $corner]]
}

# VT SWAPS
vt_swap_eco $::env(SWAP_FILE)
