source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set output [file rootname $::env(OUTPUT_DB)]

read_db $::env(INPUT_DB)
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]
check_placement -verbose

# SPEF can't tell the nodes of a net from the pins of an instance of the same name
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { error "net [$net getName] has the name of an instance" }
}

# The database and the DEF are written ahead of extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $output.def
write_verilog $output.v

read_libraries {SS}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.spef
