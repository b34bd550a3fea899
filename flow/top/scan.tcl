source $::env(FLOW_ROOT)/common/platform.tcl

read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# SWAP FLIP-FLOPS
# odb swaps only masters with equal pins, so each flip-flop is made again as its scan twin under its own name.
# SDFH has QN only, as DFFHQN, with the same polarity from D.
set scan_enable [[$block findBTerm scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavor]} continue
  set name [$inst getName]
  $inst rename "${name}.plain"
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net }
  }
  odb::dbInst_destroy $inst
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flip-flops to SDFH"

# CHECK
# Every register of the top is a scan flip-flop; the partitions bring their own chains.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(SDFH|ICG|TIE)} $master]} continue
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} { lappend plain "[$inst getName] ($master)" }
}
if {[llength $plain]} {
  error "registers without a scan twin: [join [lrange $plain 0 9] {, }]"
}
if {$swapped == 0} {
  error "no flip-flop was swapped"
}

write_db $::env(OUTPUT_DB)
