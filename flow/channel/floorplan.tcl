source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/channel/settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The height is a whole number of landing pitches and the width a whole number of width quanta, together
# holding cells, taps and macros at the target utilization. The core leaves one row free at the top and the
# bottom, so that the edge rails stay inside the die.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set row_height [um [$tap_master getHeight]]

# Taps as tapcell places them: an end cap at each end of a row and a tap every tap_distance in alternate rows
proc tap_estimate {width height} {
  global row_height tap_distance tap_area
  set rows [expr {$height / $row_height}]
  return [expr {$rows * (2 + $width / (2.0 * $tap_distance)) * $tap_area}]
}

# Tie cells come one for each load at placement
set tie_loads 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set tie_loads [expr {$tie_loads + [llength [[$iterm getNet] getITerms]] - 2}]
    }
  }
}
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set cell_area [expr {$cell_area + $tie_loads * [um [$tie_master getWidth]] * [um [$tie_master getHeight]]}]

set column_height [expr {[llength $macros] * ($macro_height + 2 * $macro_halo)}]
set core_estimate [expr {($cell_area + $macro_area) / $target_utilization}]
set pitches [expr {max(ceil($column_height / $height_pitch), round(sqrt($core_estimate * $aspect_ratio) / $height_pitch))}]
set die_height [expr {$pitches * $height_pitch}]
set core_height [expr {$die_height - 2 * $row_height}]
for {set quanta 1} {1} {incr quanta} {
  set core_width [expr {$width_offset + $quanta * $width_quantum}]
  set used [expr {$cell_area + $macro_area + [tap_estimate $core_width $core_height]}]
  if {$used / ($core_width * $core_height) <= $target_utilization} break
}
puts [format "Outline %.3f x %.3f um: cells %.1f um2, macros %.1f um2" $core_width $die_height $cell_area $macro_area]

initialize_floorplan -site $site -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $row_height $core_width [expr {$row_height + $core_height}]]
make_platform_tracks

# MACROS
# One column on the west edge, mirrored so that the pins (left edge, M4) face the blend logic in the east.
# Each macro sits on a multiple of 2.16 um, a whole number of rows and of M4 tracks, so every pin is on a
# track.
set macro_grid 2.16
set gap [expr {($die_height - [llength $macros] * $macro_height) / ([llength $macros] + 1)}]
set index 0
foreach macro $macros {
  set y [expr {$macro_grid * round(($gap + $index * ($macro_height + $gap)) / $macro_grid)}]
  place_macro -macro_name [$macro getName] -location [list 0 $y] -orientation MY -exact
  $macro setPlacementStatus FIRM
  incr index
}

# Macro check: inside the core, apart by the halos, mirrored, and on the grid
set core [$block getCoreArea]
set boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$macro getOrient] ne "MY"} { error "macro $name is [$macro getOrient], not MY" }
  if {[$box yMin] % [dbu $macro_grid] != 0} { error "macro $name is off the 2.16 um grid" }
  foreach other $boxes {
    if {[$box yMin] < [lindex $other 1] + [dbu [expr {2 * $macro_halo}]] && [lindex $other 0] < [$box yMax] + [dbu [expr {2 * $macro_halo}]]} {
      error "macro $name is closer than two halos to another"
    }
  }
  lappend boxes [list [$box yMin] [$box yMax]]
}

# ROWS, TAPS AND HOLD ROOM
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The macros need about five hold buffers an input at every corner, so the placer leaves room east of the pins
foreach macro $macros {
  set box [$macro getBBox]
  set x [expr {[um [$box xMax]] + $macro_halo}]
  create_blockage -region [list $x [um [$box yMin]] [expr {$x + $hold_strip}] [um [$box yMax]]] -max_density $hold_strip_density
}

# PINS
# Pins sit on the die edge and on tracks of their layer. South pins keep clear of the M5 straps.
proc place_edge_pin {name layer x y width length edge} {
  if {$edge eq "south"} {
    set size [list $width $length]
    set y [expr {$length / 2}]
  } else {
    set size [list $length $width]
    set x [expr {$x - $length / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
}

set south_ports {}
foreach bus {in_i in_q in_valid in_page out_i out_q out_valid rst_n chan_enable chan_id write_dropped scan_enable scan_in scan_out} {
  lappend south_ports {*}[port_bits $bus]
}

# Free M5 tracks east of the macro column, between the straps
set m5 [$tech findLayer $south_layer]
set track_offset 0.012
set track_pitch [um [$m5 getPitch]]
set west_limit [expr {$macro_width + $macro_halo + $hold_strip}]
set centre [expr {$core_width / 2}]
set free {}
for {set x $track_offset} {$x < $core_width - 1.0} {set x [expr {$x + $track_pitch}]} {
  if {$x < $west_limit} continue
  set from_strap [expr {abs(fmod($x - $centre + 100 * $strap_pitch + $strap_pitch / 2, $strap_pitch) - $strap_pitch / 2)}]
  if {$from_strap < $strap_width / 2 + $strap_clearance + 0.012} continue
  lappend free $x
}
set count [llength $south_ports]
if {[llength $free] < $count * ($south_pin_pitch / $track_pitch)} { error "too few free M5 tracks for $count south pins" }
set index 0
foreach port $south_ports {
  set x [lindex $free [expr {round($index * ([llength $free] - 1) / double($count - 1))}]]
  place_edge_pin $port $south_layer $x 0 0.024 $pin_length south
  incr index
}

# East edge: clk at mid-height, then link bits in pairs (link_in[k] under link_out[k]), bits 0 to 35 below the
# clock and 36 to 71 above it, so that a hop to the next copy in a column is as long for every bit.
set m4_offset 0.012
set m4_pitch [um [[$tech findLayer $east_layer] getPitch]]
proc on_m4 {y} {
  global m4_offset m4_pitch
  return [expr {$m4_offset + $m4_pitch * round(($y - $m4_offset) / $m4_pitch)}]
}
set clock_y [on_m4 [expr {$die_height / 2}]]
place_edge_pin clk $east_layer $core_width $clock_y 0.024 $pin_length east

set link_in [port_bits link_in]
set link_out [port_bits link_out]
set half [expr {[llength $link_in] / 2}]
set clear 2.0
set span [expr {$die_height / 2 - $clear - 1.0}]
set pair_pitch [expr {$m4_pitch * floor($span / $half / $m4_pitch)}]
if {$pair_pitch < $east_pin_pitch} { error "east edge too short for [llength $link_in] link pairs" }
for {set k 0} {$k < [llength $link_in]} {incr k} {
  if {$k < $half} {
    set y [on_m4 [expr {$clock_y - $clear - ($half - $k) * $pair_pitch}]]
  } else {
    set y [on_m4 [expr {$clock_y + $clear + ($k - $half) * $pair_pitch}]]
  }
  place_edge_pin [lindex $link_in $k] $east_layer $core_width $y 0.024 $pin_length east
  place_edge_pin [lindex $link_out $k] $east_layer $core_width [on_m4 [expr {$y + $pair_pitch / 2}]] 0.024 $pin_length east
}

# Every signal port has a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

# REPORT
set placed_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_WELLTAP"} { incr taps }
}
set core [$block getCoreArea]
set utilization [expr {$placed_area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "Utilization %.2f%% (%d taps), outline %.3f x %.3f um" [expr {100 * $utilization}] $taps $core_width $die_height]
if {$utilization > $target_utilization} { error "utilization over the target of $target_utilization" }

write_db $::env(OUTPUT_DB)
