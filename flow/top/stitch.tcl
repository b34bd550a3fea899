# SCAN CHAINS
# Chain 16 takes the top's clk flip-flops and chain 17 its reg_clk flip-flops. Each is stitched nearest
# neighbour first from its scan_in pin. A synchronizer's first stage never ends a chain, so that no
# metastable flip-flop drives a scan output.
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch_chain {chain clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst isBlock] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
  }
  if {![llength $flops]} { error "no $clock flip-flop for scan chain $chain" }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set box [$scan_in getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set left $flops
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $left {
      lassign [centre $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} { set best $index; set best_distance $distance }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered $inst
    lassign [centre $inst] x y
  }

  # Names as the database holds them: brackets escaped and the mapped cell's suffix on (stage1\[6\]$_DFF_P_).
  # The name is matched up to a word's end; a bracket or the name's end right after stage1 matched no first
  # stage at all, and make-signoff-3 ended chain 17 on u_reg_port.u_mute_sync.stage1[6], which sign-off's
  # crossings check failed.
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp {\.stage1\M} [[lindex $ordered $index] getName]]} break
  }
  if {$index < 0} { error "scan chain $chain holds only synchronizer first stages" }
  if {$index != [llength $ordered] - 1} {
    set last [lindex $ordered $index]
    set ordered [concat [lreplace $ordered $index $index] [list $last]]
  }

  set previous [$scan_in getNet]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan output low until this point
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "Scan chain $chain: [llength $ordered] $clock flip-flops"
  return [llength $ordered]
}

set stitched [expr {[stitch_chain 16 clk] + [stitch_chain 17 reg_clk]}]

# Every scan flip-flop of the top is on a chain
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} { error "[$inst getName] is on no scan chain" }
}
