# SCAN CHAINS
# Two chains of equal length, the west half of the flip-flops and the east half. Each runs up and down
# columns of its half so that it starts and ends near the south edge, where its ports are.
set block [ord::get_db_block]
set chain_count [llength [port_bits scan_in]]
set columns_per_chain 8

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]

proc qn_net {inst} { return [[$inst findITerm QN] getNet] }

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set west [lindex $members 0 0]
  set east [lindex $members end 0]
  set column_width [expr {max(1, ($east - $west + 1) / double($columns_per_chain))}]
  set ordered {}
  for {set column 0} {$column < $columns_per_chain} {incr column} {
    set column_flops [lmap flop $members {
      expr {min($columns_per_chain - 1, int(([lindex $flop 0] - $west) / $column_width)) == $column ? $flop : [continue]}
    }]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer $direction -index 1 $column_flops]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  foreach flop $ordered {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    set previous [qn_net $inst]
  }

  # The RTL ties the scan output low until this point
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts "Scan chain $chain: [llength $ordered] flip-flops"
}

# Every scan flip-flop is on a chain
foreach flop $flops {
  if {[[[lindex $flop 2] findITerm SI] getNet] eq "NULL"} { error "[[lindex $flop 2] getName] is on no scan chain" }
}
