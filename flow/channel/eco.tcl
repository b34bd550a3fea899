source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/common/vt_swap.tcl
source $::env(FLOW_ROOT)/channel/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ECO SETTINGS
# In ps, beside eco_hold_margin in the settings. A swap for setup needs this much hold slack at the
# cell's outputs, and one for hold this much setup slack.
set eco_setup_margin 2
set eco_hold_guard 10
set eco_setup_guard 12
set eco_rounds 20
set eco_slvt_limit 30            ;# percent of the cells, under the specification's 35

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
set routed_masters [masters]
# Resizing and buffering on the routed database stopped OpenROAD's resizer (RSZ-0074 on global routes that
# the detailed routes no longer matched, then a crash in its unbuffer move, partition-route-3), and each
# would route again. A swap between Vt flavours changes neither, so the extracted values stay valid.
set setup_swaps [vt_swap max SS $eco_setup_margin $eco_hold_guard $eco_rounds $eco_slvt_limit]
set hold_swaps [vt_swap min FF $eco_hold_margin $eco_setup_guard $eco_rounds $eco_slvt_limit]
puts "ECO: $setup_swaps swaps for setup, $hold_swaps for hold, SLVT [format %.2f [slvt_share]]% of the cells"

# Extraction dropped the router's patches from this session's database, so only the swap list is written;
# apply_swaps.tcl makes the swaps on the routed database (the session's timing after many swaps is not
# trusted for reports either: one test read -437.8 ps where a fresh session read -2.5 ps).
puts "ECO: [write_swaps $routed_masters $::env(SWAP_FILE)] swaps written to $::env(SWAP_FILE)"
