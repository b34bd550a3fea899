source $::env(FLOW_ROOT)/common/platform.tcl
set level $::env(LEVEL)
source $::env(FLOW_ROOT)/[expr {$level eq "dpd_top" ? "top" : "channel"}]/settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} { return [expr {$value / double($::dbu)}] }

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc edge_of {bterm} {
  set box [$bterm getBBox]
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  if {[$box yMax] == [$::die yMax]} { return north }
  return none
}

proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

proc bus_of {name} {
  regsub {\[\d+\]$} $name {} bus
  return $bus
}

# Layers above the level's top routing layer
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# UTILIZATION
# Counted as cells, taps and macros over the core, before repair and the clock tree add cells
set used 0.0
set flops 0
set scan_flops 0
set other_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} continue
  if {[$master isSequential]} {
    if {[string match ICG* [$master getName]]} continue
    incr flops
    if {[string match SDF* [$master getName]]} {
      incr scan_flops
    } else {
      dict incr other_masters [$master getName]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.2f%% (%.1f um2 of %.1f um2)" $utilization $used $core_area]

# The target holds at the floorplan; later stages add buffers and are only reported
set placed [expr {[info exists ::env(PLACED)] && $::env(PLACED)}]
if {$level eq "dpd_channel"} {
  if {!$placed} {
    check {abs($utilization - 100.0 * $target_utilization) <= 1.0} \
      [format "partition utilization %.2f%% within one point of %.0f%%" $utilization [expr {100.0 * $target_utilization}]]
  }
  set pitches [expr {[um [$die dy]] / $landing_pitch}]
  check {abs($pitches - round($pitches)) < 1e-6} [format "height %.3f um is a whole number of %.1f-um landing pitches" [um [$die dy]] $landing_pitch]
}

# SCAN
check {$flops > 0 && $scan_flops == $flops} "every flip-flop is a scan flip-flop ($scan_flops of $flops; others: $other_masters)"

set chain_ports [lsort [lmap bterm [$block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]} }]]
set expected_chains [expr {$level eq "dpd_top" ? 18 : 2}]
check {[llength $chain_ports] == $expected_chains} "$expected_chains scan inputs ([llength $chain_ports] found)"
if {[info exists ::env(CHAINS)] && $::env(CHAINS) eq "stitched"} {
  foreach port $chain_ports {
    set net [[$block findBTerm $port] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    check {$loads > 0} "$port drives a chain"
  }
}

# MACROS AND KEEP-OUTS
if {$level eq "dpd_channel"} {
  set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  check {[llength $macros] == 4} "four register files ([llength $macros] found)"
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    check {[$macro getOrient] eq "MY"} "$name is mirrored so its pins face east ([$macro getOrient])"
    check {[$box xMin] == [$core xMin]} "$name stands in the west column"
    check {[$macro getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$macro getPlacementStatus])"
    set halo [expr {round($macro_halo * $dbu)}]
    set rows_inside 0
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo &&
          [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
        incr rows_inside
      }
    }
    check {$rows_inside == 0} "no row inside the keep-out of $name ($rows_inside found)"

    # Cells are judged once they are legalized
    if {[info exists ::env(LEGAL)] && !$::env(LEGAL)} continue
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
          [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
        incr intruders
      }
    }
    check {$intruders == 0} "no cell inside the keep-out of $name ($intruders found)"
  }
} else {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_channel"} { lappend partitions $inst }
  }
  check {[llength $partitions] == 8} "eight partitions ([llength $partitions] found)"
  set boxes {}
  foreach inst $partitions {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set front_y [lindex [dict get $boxes u_channel0] 1]
  set back_y [lindex [dict get $boxes u_channel1] 1]
  for {set column 0} {$column < 4} {incr column} {
    set front [$block findInst u_channel[expr {2 * $column}]]
    set back [$block findInst u_channel[expr {2 * $column + 1}]]
    set orient [expr {$column % 2 ? "MY" : "R0"}]
    foreach inst [list $front $back] {
      check {[$inst getOrient] eq $orient} "[$inst getName] is $orient ([$inst getOrient])"
    }
    set front_box [dict get $boxes [$front getName]]
    set back_box [dict get $boxes [$back getName]]
    check {[lindex $front_box 0] == [lindex $back_box 0]} "column $column holds channel [expr {2 * $column}] under channel [expr {2 * $column + 1}]"
    check {[lindex $front_box 1] == $front_y && [lindex $back_box 1] == $back_y} "column $column keeps the row origins"
    # The rows may abut: the back row then keeps the front row's landing grid
    set channel [um [expr {[lindex $back_box 1] - [lindex $front_box 3]}]]
    check {$channel >= 0 && $channel <= $channel_limit} [format "channel between the rows of column %d is %.3f um" $column $channel]
    if {$column > 0} {
      set west_box [dict get $boxes u_channel[expr {2 * $column - 2}]]
      set channel [um [expr {[lindex $front_box 0] - [lindex $west_box 2]}]]
      check {$channel > 0 && $channel <= $channel_limit} [format "channel west of column %d is %.3f um" $column $channel]
    }
  }
  set offset [expr {[um [expr {$back_y - $front_y}]] / $landing_pitch}]
  check {abs($offset - round($offset)) < 1e-6} [format "back row lies a whole number of landing pitches above the front row (%.4f)" $offset]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check {abs($aspect - $aspect_ratio) <= 0.0125} [format "die %.3f x %.3f um is %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]

  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach {name box} $boxes {
      lassign $box x0 y0 x1 y1
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        incr intruders
        break
      }
    }
  }
  check {$intruders == 0} "no top cell on a partition ($intruders found)"
}

# PINS
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set pins [$bterm getName] $bterm
}

if {$level eq "dpd_channel"} {
  set east_buses {clk link_in link_out}
  foreach {name bterm} $pins {
    set want [expr {[bus_of $name] in $east_buses ? "east" : "south"}]
    check {[edge_of $bterm] eq $want} "$name on the $want edge"
  }
  set clock_box [[dict get $pins clk] getBBox]
  set middle [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 - [$die yMin]}]
  check {abs($middle / [$die dy] - 0.5) < 0.05} "clk at mid-height of the east edge"
} else {
  set order {}
  set handle [open $::env(FLOW_ROOT)/top/south_pins.txt]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} { lappend order [string trim $line] }
  }
  close $handle
  set south {}
  foreach {name bterm} $pins {
    if {[edge_of $bterm] eq "south"} {
      set box [$bterm getBBox]
      lappend south [list [expr {[$box xMin] + [$box xMax]}] $name]
    }
  }
  set placed [lmap pin [lsort -integer -index 0 $south] { lindex $pin 1 }]
  check {$placed eq $order} "south edge holds the [llength $order] pins of the front-end order, west to east ([llength $placed] found)"
  foreach {name bterm} $pins {
    if {$name in $order} continue
    check {[edge_of $bterm] eq "west"} "$name on the west edge"
  }
}

# ROUTING LAYERS
set top_layer [expr {$level eq "dpd_top" ? "M7" : "M5"}]
foreach {name bterm} $pins {
  set layer [pin_layer $bterm]
  if {$layer eq "none" || [layer_number $layer] > [layer_number $top_layer]} {
    check 0 "$name pin on $layer, above $top_layer"
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # dbWire has no shape list in Tcl, so its path is decoded; vias take their bottom layer here
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} continue
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $top_layer]} { incr high_wires }
  }
}
check {$high_wires == 0} "no signal wire above $top_layer ($high_wires found)"

set flow_script [expr {$level eq "dpd_top" ? "top" : "channel"}]
set handle [open $::env(FLOW_ROOT)/$flow_script/place.tcl]
set text [read $handle]
close $handle
check {[regexp "set_routing_layers -signal M2-$top_layer -clock M2-$top_layer" $text]} "placement routes signals and clocks on M2 to $top_layer"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
