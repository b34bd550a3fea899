source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
proc snap_up {value grid} { return [expr {$grid * ceil($value / $grid - 1e-6)}] }
proc snap_down {value grid} { return [expr {$grid * floor($value / $grid + 1e-6)}] }

# PARTITIONS
# Column c holds channel 2c in the front row and 2c+1 in the back row.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
if {[llength $partitions] != 8} { error "expected eight partitions, found [llength $partitions]" }
set master [[lindex $partitions 0] getMaster]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]

# Column pitch on the x grid, with the widest channel within the limit
set column_pitch [snap_down [expr {$partition_width + $channel_limit}] $grid_x]
set column_channel [expr {$column_pitch - $partition_width}]

# Both rows' y origins are equal modulo the landing pitch, so one M8 mesh lands on every partition
set row_channel [expr {fmod($landing_pitch - fmod($partition_height, $landing_pitch), $landing_pitch)}]
if {$row_channel > $landing_pitch - 1e-6} { set row_channel 0.0 }
if {$row_channel > $channel_limit + 1e-6} {
  error [format "partition height %.3f um leaves a row channel of %.3f um, over %.1f um" $partition_height $row_channel $channel_limit]
}
if {abs($row_channel - [snap_up $row_channel $grid_y]) > 1e-6} {
  error [format "row channel %.3f um is off the %.2f um grid" $row_channel $grid_y]
}
set row_pitch [expr {$partition_height + $row_channel}]
set array_width [expr {4 * $partition_width + 3 * $column_channel}]
set array_height [expr {2 * $partition_height + $row_channel}]

# STRIPS
# The stations, channel control and peak monitors go south and the shared logic west. Gates carry no
# names after synthesis, so the two take the top's cell area in the ratio of their flip-flops.
set cell_area 0.0
set south_flops 0.0
set west_flops 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} continue
  set area [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![string match SDFH* [$cell getName]]} continue
  if {[string match g_channel* [$inst getName]] || [string match ch*_out_* [$inst getName]]} {
    set south_flops [expr {$south_flops + $area}]
  } else {
    set west_flops [expr {$west_flops + $area}]
  }
}
set south_area [expr {$cell_area * $south_flops / ($south_flops + $west_flops)}]
set west_area [expr {$cell_area - $south_area}]
# Each strip ends on the grid, so the partitions sit on whole rows and tracks.
set south_strip [expr {[snap_up [expr {$core_margin_y + max($strip_minimum, $south_area / ($strip_utilization * $array_width))}] $grid_y] - $core_margin_y}]
set west_strip [expr {[snap_up [expr {$core_margin_x + max($strip_minimum, $west_area / ($strip_utilization * $array_height))}] $grid_x] - $core_margin_x}]

# DIE
# Width left over by the aspect ratio goes east, which brings the middle channel (clock pin and trunk) to the
# die's centre line; height left over goes to the south strip.
set core_width [expr {$west_strip + $array_width}]
set core_height [expr {$south_strip + $array_height}]
set east_margin 0.0
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
if {$die_width < $aspect_ratio * $die_height} {
  set east_margin [snap_up [expr {$aspect_ratio * $die_height - $die_width}] $grid_x]
} else {
  set south_strip [expr {$south_strip + [snap_up [expr {$die_width / $aspect_ratio - $die_height}] $grid_y]}]
}
set core_width [expr {$west_strip + $array_width + $east_margin}]
set core_height [expr {$south_strip + $array_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "Top cells %.1f um2: south %.1f, west %.1f" $cell_area $south_area $west_area]
puts [format "Die %.3f x %.3f um (%.3f:1), south strip %.3f, west strip %.3f, east margin %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}] $south_strip $west_strip $east_margin]
puts [format "Channels %.3f um between columns, %.3f um between rows" $column_channel $row_channel]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_platform_tracks

# PLACE PARTITIONS
# Columns 1 and 3 are mirrored so that each pair's clock pins (east edge of the master) face the channel between them.
set array_x [expr {$core_margin_x + $west_strip}]
set array_y [expr {$core_margin_y + $south_strip}]
set placed {}
for {set n 0} {$n < 8} {incr n} {
  set inst [$block findInst u_channel$n]
  if {$inst eq "NULL"} { error "no instance u_channel$n" }
  set column [expr {$n / 2}]
  set row [expr {$n % 2}]
  set orient [expr {$column % 2 ? "MY" : "R0"}]
  set x [expr {$array_x + $column * $column_pitch}]
  set y [expr {$array_y + $row * $row_pitch}]
  place_macro -macro_name u_channel$n -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set placed $inst [list $x $y $orient]
}

# Partition check: inside the core, apart, oriented, on the grid, and rows in step with the landings
set core [$block getCoreArea]
set boxes {}
dict for {inst want} $placed {
  lassign $want x y orient
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "partition $name lies outside the core"
  }
  if {[$inst getOrient] ne $orient} { error "partition $name is [$inst getOrient], not $orient" }
  if {[$box xMin] != [dbu $x] || [$box yMin] != [dbu $y]} { error "partition $name is not at $x $y" }
  if {[$box xMin] % [dbu $grid_x] || [$box yMin] % [dbu $grid_y]} { error "partition $name is off the grid" }
  if {([$box yMin] - [dbu $array_y]) % [dbu $landing_pitch]} { error "partition $name is out of step with the landing pitch" }
  foreach other $boxes {
    lassign $other xl yl xh yh
    if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
      error "partition $name overlaps another"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# EDGE TRACKS
# Each partition's abstract blocks every layer up to its outline. A via on the last track outside an edge
# can then stand closer to the blockage than the adjacent layer's spacing, although a wire on that track is
# clean: the router left one such M2 spacing violation at u_channel6's west edge, on an M3 track 27 nm out
# (make-signoff-1). Every track parallel to an edge and nearer than its vias allow is blocked on its own layer.
set tech [ord::get_db_tech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend routing_layers $layer
  }
}
set edge_blockages 0
foreach layer $routing_layers {
  set level [$layer getRoutingLevel]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set half_width [expr {[$layer getWidth] / 2}]
  set need [expr {$half_width + [$layer getSpacing]}]
  foreach via [$tech getVias] {
    set boxes [$via getBoxes]
    if {[lsearch -exact [lmap box $boxes { [$box getTechLayer] getName }] [$layer getName]] < 0} continue
    foreach box $boxes {
      set other [$box getTechLayer]
      if {[$other getType] ne "ROUTING" || $other eq $layer} continue
      if {abs([$other getRoutingLevel] - $level) != 1 || [$other getRoutingLevel] < 2 || [$other getRoutingLevel] > 7} continue
      set extent [expr {$vertical ? max(-[$box xMin], [$box xMax]) : max(-[$box yMin], [$box yMax])}]
      set need [expr {max($need, $extent + [$other getSpacing])}]
    }
  }
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  foreach inst $partitions {
    set box [$inst getBBox]
    if {$vertical} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high along_low along_high
    } else {
      lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high along_low along_high
    }
    set below {}
    set above {}
    foreach track $tracks {
      if {$track < $low && $low - $track < $need} { lappend below $track }
      if {$track > $high && $track - $high < $need} { lappend above $track }
    }
    set strips {}
    if {[llength $below]} { lappend strips [list [expr {[tcl::mathfunc::min {*}$below] - $half_width}] $low] }
    if {[llength $above]} { lappend strips [list $high [expr {[tcl::mathfunc::max {*}$above] + $half_width}]] }
    foreach strip $strips {
      lassign $strip from to
      set start [expr {$along_low - $need}]
      set end [expr {$along_high + $need}]
      if {$vertical} {
        odb::dbObstruction_create $block $layer $from $start $to $end
      } else {
        odb::dbObstruction_create $block $layer $start $from $end $to
      }
      incr edge_blockages
    }
  }
}
puts "Edge track blockages: $edge_blockages"

# ROWS AND TAPS
# No row is left under a partition, and a hard blockage over each keeps repair and hold buffers off them too.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach inst $partitions {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $partitions {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      error "row [$row getName] runs under [$inst getName]"
    }
  }
}

# Channels and the east margin take repeaters and clock buffers only. Soft blockages keep the global
# placer's cells in the strips and let the resizer's buffers land there.
set array_top [expr {$array_y + $array_height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$array_x + $column * $column_pitch + $partition_width}]
  set x_end [expr {$column < 3 ? $x + $column_channel : $core_margin_x + $core_width}]
  if {$x_end - $x < 1e-6} continue
  set blockage [odb::dbBlockage_create $block [dbu $x] [dbu $array_y] [dbu $x_end] [dbu $array_top]]
  $blockage setSoft
}
if {$row_channel > 0} {
  set blockage [odb::dbBlockage_create $block [dbu $array_x] [dbu [expr {$array_y + $partition_height}]] \
    [dbu [expr {$array_x + $array_width}]] [dbu [expr {$array_y + $row_pitch}]]]
  $blockage setSoft
}

# PINS
source $::env(FLOW_ROOT)/top/pins.tcl

write_db $::env(OUTPUT_DB)
