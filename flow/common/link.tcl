source $::env(FLOW_ROOT)/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

write_db $::env(OUTPUT_DB)
