source $::env(FLOW_ROOT)/common/platform.tcl

read_db $::env(INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# SWAP FLIP-FLOPS
# odb swaps only masters with equal pins, so each flip-flop is created again as its scan twin under the same
# name. SDFH has QN only, as DFFHQN, and the same polarity from D.
set scan_enable [[$block findBTerm scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavor]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  $inst rename "${name}.plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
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
# Full scan: every register is a scan flip-flop, clock gates and macros aside.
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
