# Takes the wires off the nets named in CHANGED_NETS, for the next routing round
source $::env(FLOW_ROOT)/common/platform.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $file
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
