# SOUTH EDGE
# The order file lists the pins west to east. Each column's two channels sit under that column, and
# frame_strobe and clk sit in the middle channel, clk on its centre line for the trunk.
set tech [[ord::get_db] getTech]
set south_order {}
set file [open $::env(FLOW_ROOT)/top/south_pins.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} { lappend south_order [string trim $line] }
}
close $file

proc track_grid {layer_name direction} {
  set grid [[[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]] getGrid$direction]
  return [list [um [lindex $grid 0]] [um [expr {[lindex $grid 1] - [lindex $grid 0]}]]]
}
proc on_track {value layer_name direction} {
  lassign [track_grid $layer_name $direction] offset pitch
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

proc place_edge_pin {name layer x y edge} {
  global pin_length
  set width [um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "no port $name" }
  if {$edge eq "south"} {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list $width $pin_length] -force_to_die_boundary -placed_status
  } else {
    place_pin -pin_name $name -layer $layer -location [list [expr {$pin_length / 2}] $y] \
      -pin_size [list $pin_length $width] -force_to_die_boundary -placed_status
  }
}

set column_pins {}
foreach name $south_order {
  if {[regexp {^ch(\d)_} $name -> channel]} {
    dict lappend column_pins [expr {$channel / 2}] $name
  } elseif {$name ni {frame_strobe clk}} {
    error "unknown south pin $name"
  }
}
lassign [track_grid $south_layer X] - south_track
for {set column 0} {$column < 4} {incr column} {
  set names [dict get $column_pins $column]
  set pitch [expr {$south_track * floor(($partition_width - 2.0) / [llength $names] / $south_track)}]
  set centre [expr {$array_x + $column * $column_pitch + $partition_width / 2}]
  set x [on_track [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}] $south_layer X]
  foreach name $names {
    place_edge_pin $name $south_layer $x 0 south
    set x [expr {$x + $pitch}]
  }
}
set middle [expr {$array_x + 2 * $column_pitch - $column_channel / 2}]
place_edge_pin clk $clock_layer [on_track $middle $clock_layer X] 0 south
place_edge_pin frame_strobe $south_layer [on_track [expr {$middle - 1.0}] $south_layer X] 0 south

# South pins must come out in the order of the file
set last_x -1
foreach name $south_order {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x <= $last_x} { error "south pin $name is out of order" }
  set last_x $x
}

# WEST EDGE
# Register port, reset, alarms and scan, north to south, bit 0 first within each bus.
set west_order {}
foreach bus {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata reg_error rst_n
             pa_mute alarm scan_enable scan_in scan_out} {
  lappend west_order {*}[port_bits $bus]
}
lassign [track_grid $west_layer Y] - west_track
set pitch [expr {$west_track * floor(($array_height - 2.0) / [llength $west_order] / $west_track)}]
set y [on_track [expr {$array_y + $array_height / 2 + $pitch * ([llength $west_order] - 1) / 2.0}] $west_layer Y]
foreach name $west_order {
  place_edge_pin $name $west_layer 0 $y west
  set y [expr {$y - $pitch}]
}

# Every signal port has a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}
puts [format "Pins: %d south, %d west; clk %.3f um from the die centre line" [llength $south_order] [llength $west_order] \
  [expr {[on_track $middle $clock_layer X] - $die_width / 2}]]
