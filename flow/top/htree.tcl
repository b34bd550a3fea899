# H-TREE
# The clk pin feeds a root buffer in the south strip. A trunk on M7 runs up the middle channel to a centre
# buffer on the row line, the first bar on M6 runs west and east along the row line to a bar buffer in
# each pair channel, and the second bars on M7 run up and down those channels to two tap buffers at each
# end, one for each partition of the pair.
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PARTITIONS BY COLUMN AND ROW
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
set column_edges [lsort -integer -unique [lmap inst $partitions {[$inst getBBox] xMin}]]
set row_edges [lsort -integer -unique [lmap inst $partitions {[$inst getBBox] yMin}]]
if {[llength $column_edges] != 4 || [llength $row_edges] != 2} { error "expected four columns and two rows of partitions" }
foreach inst $partitions {
  set column [lsearch $column_edges [[$inst getBBox] xMin]]
  set row [lsearch $row_edges [[$inst getBBox] yMin]]
  set partition($column,$row) $inst
}

proc channel_centre {west east} {
  return [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
set middle_x [channel_centre $partition(1,0) $partition(2,0)]
set pair_x(west) [channel_centre $partition(0,0) $partition(1,0)]
set pair_x(east) [channel_centre $partition(2,0) $partition(3,0)]
set row_line [expr {([[$partition(0,0) getBBox] yMax] + [[$partition(0,1) getBBox] yMin]) / 2}]

# Each pair's clock pins face its channel, at one height in each row
foreach {side west east} {west 0 1 east 2 3} {
  for {set row 0} {$row < 2} {incr row} {
    set heights {}
    foreach column [list $west $east] {
      set inst $partition($column,$row)
      set iterm [$inst findITerm $clock_pin]
      if {$iterm eq "NULL"} { error "[$inst getName] has no pin $clock_pin" }
      set pin [$iterm getBBox]
      set facing [expr {$column == $west ? [$pin xMax] == [[$inst getBBox] xMax] : [$pin xMin] == [[$inst getBBox] xMin]}]
      if {!$facing} { error "clock pin of [$inst getName] does not face the channel at [um $pair_x($side)] um" }
      lappend heights [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    if {[lindex $heights 0] != [lindex $heights 1]} { error "clock pins of the $side pair stand at different heights in row $row" }
    set tap_y($side,$row) [lindex $heights 0]
  }
}
if {$tap_y(west,0) != $tap_y(east,0) || $tap_y(west,1) != $tap_y(east,1)} { error "the two pairs' clock pins stand at different heights" }
if {$tap_y(west,1) - $row_line != $row_line - $tap_y(west,0)} {
  puts "Note: second-bar arms differ by [um [expr {($tap_y(west,1) - $row_line) - ($row_line - $tap_y(west,0))}]] um"
}

# BUFFERS
# Each buffer takes the free sites nearest to its branch point, on the row that holds the point, and is
# fixed there. Movable cells that it covers leave at the next legalization.
proc free_sites {row x_min x_max} {
  set box [$row getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set other [$inst getBBox]
    if {[$other xMin] < $x_max && $x_min < [$other xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
      return 0
    }
  }
  return 1
}

# A mirrored buffer turns its pins end for end. With a pin named, that pin's centre comes to the point
# instead of the cell's.
proc place_clock_buffer {name cell_name x y {mirror 0} {anchor ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} { error "no cell $cell_name" }
  set width [$master getWidth]
  set offset [expr {$width / 2.0}]
  if {$anchor ne ""} {
    set pin [[$master findMTerm $anchor] getBBox]
    set offset [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  }
  if {$mirror} { set offset [expr {$width - $offset}] }
  set found ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} { set found $row; break }
  }
  if {$found eq ""} { error "no row under the branch point of $name at [um $x] [um $y] um" }
  set box [$found getBBox]
  set site [[$found getSite] getWidth]
  set origin [expr {[$box xMin] + $site * round(($x - $offset - [$box xMin]) / double($site))}]
  for {set step 0} {$step < 40} {incr step} {
    set left [expr {$origin + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
    if {[free_sites $found $left [expr {$left + $width}]]} break
  }
  if {$step == 40} { error "no free sites for $name near [um $x] [um $y] um" }
  if {$left != $origin} { puts [format "Note: %s stands %.3f um off its branch point" $name [um [expr {$left - $origin}]]] }
  set inst [odb::dbInst_create $block $master $name]
  set orient [$found getOrient]
  if {$mirror} { set orient [dict get {R0 MY MX R180} $orient] }
  $inst setOrient $orient
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

# Net names differ from the buffers' names, or SPEF can't tell a net's nodes from the buffer's pins
proc tree_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set root_y [[$block getCoreArea] yMin]
set root [place_clock_buffer htree_root_buffer $htree_root_cell [expr {([$port_box xMin] + [$port_box xMax]) / 2}] $root_y]
set centre [place_clock_buffer htree_centre_buffer $htree_centre_cell $middle_x $row_line 0 Y]
[$root findITerm A] connect [$clock_port getNet]
set trunk [tree_net htree_trunk]
[$root findITerm Y] connect $trunk
[$centre findITerm A] connect $trunk

set bar [tree_net htree_bar]
[$centre findITerm Y] connect $bar
set tree_nets [list $trunk $bar]
set tree_insts [list $root $centre]

# The bar buffers' outputs stand on the channels' centre lines, and the west one is mirrored so that both
# inputs lie equally far from the centre buffer. The tap buffers stand either side of the centre line,
# each mirrored to face its partition.
set tap_offset [expr {[dbu $htree_tap_gap] / 2 + [[[ord::get_db] findMaster $htree_tap_cell] getWidth] / 2}]
foreach {side west east} {west 0 1 east 2 3} {
  set bar_buffer [place_clock_buffer htree_bar_buffer_$side $htree_bar_cell $pair_x($side) $row_line [expr {$side eq "west"}] Y]
  [$bar_buffer findITerm A] connect $bar
  set arm [tree_net htree_arm_$side]
  [$bar_buffer findITerm Y] connect $arm
  lappend tree_nets $arm
  lappend tree_insts $bar_buffer
  for {set row 0} {$row < 2} {incr row} {
    foreach column [list $west $east] direction {-1 1} {
      set inst $partition($column,$row)
      set name [$inst getName]
      set tap [place_clock_buffer htree_tap_buffer_$name $htree_tap_cell [expr {$pair_x($side) + $direction * $tap_offset}] \
        $tap_y($side,$row) [expr {$direction < 0}]]
      [$tap findITerm A] connect $arm
      set net [tree_net htree_tap_$name]
      [$tap findITerm Y] connect $net
      set iterm [$inst findITerm $clock_pin]
      $iterm disconnect
      $iterm connect $net
      lappend tree_nets $net
      lappend tree_insts $tap
    }
  }
}

# ROUTING RULE
# Double spacing on M6 and M7, and at least double width. The deck allows no piece of a horizontal layer
# shorter than 0.64 um whose height is an even multiple of the minimum width (M6.W.3), and the router's short
# M6 jogs at double width broke it four times at the east bar (top-route-2): a horizontal layer takes three
# widths. Repair and the tree builder leave the tree alone.
set widths {}
set spacings {}
foreach layer_name [split $htree_layers -] {
  set layer [$tech findLayer $layer_name]
  set factor [expr {[$layer getDirection] eq "HORIZONTAL" ? 3 : 2}]
  lappend widths $layer_name [expr {$factor * [um [$layer getWidth]]}]
  lappend spacings $layer_name [expr {2 * [um [$layer getSpacing]]}]
}
create_ndr -name htree -width $widths -spacing $spacings
foreach net $tree_nets {
  assign_ndr -ndr htree -net [$net getName]
}
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
set_dont_touch [get_cells [lmap inst $tree_insts {$inst getName}]]

puts [format "H-tree: trunk %.1f um, first bar 2 x %.1f um, second bars 4 x %.1f um, %d buffers" \
  [um [expr {$row_line - [$port_box yMin]}]] [um [expr {$middle_x - $pair_x(west)}]] \
  [um [expr {$tap_y(west,1) - $row_line}]] [llength $tree_insts]]
