# The ECO stage's Vt swaps, made on the routed database with its patches
source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/common/vt_swap.tcl
read_db $::env(INPUT_DB)
puts "Swaps made: [apply_swaps $::env(SWAP_FILE)]"
write_db $::env(OUTPUT_DB)
