source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/common/vt_swap.tcl
source $::env(FLOW_ROOT)/channel/settings.tcl
# Sign-off read the partition's setup 1.4 ps (make-signoff-2) and 6.7 ps (make-signoff-3's first partition)
# worse than this stage did. The second miss was an input path, which this stage read 17.5 ps better because
# it read its constraints before the wires (below); with that fixed the two agreed on the worst path
# (partition-probe-2: +10.72 ps both). The 10-ps margin stays for any difference between this stage's
# extraction and sign-off's on other paths.
set eco_setup_margin 10
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
read_libraries {SS FF}
set_thread_count $::env(NUM_THREADS)

# EXTRACTED TIMING
set spef [file rootname $::env(OUTPUT_DB)]_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} { read_spef -corner $corner $spef }
# The constraints after the wires, as sign-off reads them: the port delays count from the register nearest
# the mean clock arrival, which the timer finds on the wires it has. Read before the wires, the reference was
# a register 17.5 ps before the mean, and every input path read that much better than at sign-off
# (make-signoff-3's first partition: chan_enable to out_i[13] +14.7 ps here, -2.7 ps at sign-off).
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# VT SWAPS
vt_swap_eco $::env(SWAP_FILE)
