source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
read_libraries SS
foreach lib $::env(BLOCK_LIBS) { read_liberty -corner SS $lib }
read_constraints $::env(SDC_FILE)
set_platform_rc
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_place
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The synthesis buffers go, and the resizer buffers again from placed wires. Rows exist only in the
# strips and channels, so every cell and repeater lands there.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density

source $::env(FLOW_ROOT)/top/stitch.tcl

# CONTROL COPIES
# Each partition's reset and page copies move below its pins into the south strip, so that the wire inside
# the 350-ps budget is short and the long one runs a whole cycle from the synchronizer. A back-row copy stands
# there too: in the side channel beside its pins it was far from every leaf of the top's south tree, and its
# clock came 73 ps after the top's mean (flat SS skew 113.1 ps, make-signoff-2).
set halo_dbu [dbu $partition_halo]
set row_dbu [dbu 0.27]
set column_box {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend column_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set array_south [tcl::mathfunc::min {*}[lmap box $column_box { lindex $box 1 }]]
set moved 0
for {set n 0} {$n < 8} {incr n} {
  set partition [$block findInst u_channel$n]
  foreach pin_name {rst_n in_page[0] in_page[1]} {
    set iterm [$partition findITerm $pin_name]
    # The flop has only QN, so an inverter may stand between it and the pin
    set driver [[$iterm getNet] getFirstOutput]
    set cells {}
    while {$driver ne "NULL" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
      lappend cells [$driver getInst]
      set input [lsearch -inline -all -not [lmap term [[$driver getInst] getITerms] {
        expr {[$term isInputSignal] ? $term : "NULL"}
      }] NULL]
      if {[llength $input] != 1} { error "u_channel$n/$pin_name: no single input on [[$driver getInst] getName]" }
      set driver [[lindex $input 0] getNet]
      set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getFirstOutput]}]
    }
    if {$driver eq "NULL" || ![regexp {^(SDF|DFF)} [[[$driver getInst] getMaster] getName]]} {
      error "u_channel$n/$pin_name is not driven by a flip-flop"
    }
    lappend cells [$driver getInst]
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getInst] getName] ne "u_channel$n" && [[[$load getInst] getMaster] isBlock]} {
        error "the copy on u_channel$n/$pin_name also drives [[$load getInst] getName]"
      }
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set x $pin_x
    set y [expr {$array_south - $halo_dbu - $row_dbu}]
    foreach cell $cells {
      $cell setLocation [expr {round($x)}] [expr {round($y)}]
      incr moved
    }
  }
}
puts "Control copies moved below their partition pins: $moved cells"

repair_tie_fanout -separation 1.0 [join $tie_high /]
repair_tie_fanout -separation 1.0 [join $tie_low /]

# CONSTRAINT CHECK
# Every endpoint is timed, every port has its delay, and no clock is missing
set check_file $report_dir/5_place_check_setup.rpt
check_setup -verbose > $check_file
set file [open $check_file]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} { error "check_setup:\n$findings" }

# PORT BUFFERS
# With the enable free, so that its port gets a buffer too
free_scan_enable
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# SCAN WIRES
# The scan ports stand on the west edge, up to 400 um from their partitions' south pins. The resizer's own
# buffers for them landed over the partitions and were legalized far off, or were removed again by timing
# repair, which left a 300-um wire with up to 975 ps of slew into u_channel7 (estimate after placement).
# Each scan net gets a repeater chain: down the west strip, then east along the south strip to a front-row
# pin, or along the back row's south edge to a back-row pin, with the repeaters there only in the
# channels. Their spacing follows the channels' pitch, since the budget leaves no time for a repeater every
# 45 um (-175.8 ps at global route into u_channel6). Chain cells and nets are held, so that repair neither
# removes nor rebuffers them. The repeaters are LVT: with RVT ones, scan_out[15] missed setup by 1.9 ps at
# the top's sign-off on four repeaters of 36 to 100 ps each (top-probe-3), and LVT takes about 7 ps off each.
# A scan output's port buffer is a repeater too: the stock BUFx2 took 109 ps into the port's load on
# scan_out[15] (release-1.0).
set repeater_cell BUFx16f_ASAP7_75t_L
set repeater_step [dbu 100.0]
set array_west [tcl::mathfunc::min {*}[lmap box $column_box { lindex $box 0 }]]
set west_x [expr {([$core xMin] + $array_west - $halo_dbu) / 2}]
set channels {}
for {set column 0} {$column < 3} {incr column} {
  set west [$block findInst u_channel[expr {2 * $column}]]
  set east [$block findInst u_channel[expr {2 * $column + 2}]]
  lappend channels [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
# Evenly spaced, no piece longer than 1.1 steps. Stepping from the start left a run shorter than 1.33 steps bare:
# 123 um of wire from the back row's corner to the port buffer of scan_out[15]. With no slack at all, a run of
# 300.1 um along the south strip took a fourth repeater and 16 ps more at global route.
proc line_points {from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil(double($length) / $step - 0.1)) - 1)}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    lappend points [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
  }
  return $points
}
set held {}
set repeaters 0
foreach port [concat [get_ports scan_in*] [get_ports scan_out*]] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {[regexp {scan_(in|out)\[(16|17)\]} $name]} continue
  set port_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  # Buffers that placement and buffer_ports left on the net go first, and the port joins the partition pin
  set port_net [$bterm getNet]
  set net $port_net
  set removed {}
  while {1} {
    set terms {}
    foreach term [$net getITerms] {
      if {[string match scan_in* $name] ? [$term isInputSignal] : [$term isOutputSignal]} { lappend terms $term }
    }
    if {[llength $terms] != 1} { error "$name: [llength $terms] pins on [$net getName]" }
    set term [lindex $terms 0]
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} break
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { error "$name: [$inst getName] on its net is no buffer" }
    lappend removed $inst
    set net [[$inst findITerm [expr {[string match scan_in* $name] ? "Y" : "A"}]] getNet]
  }
  if {[llength $removed]} {
    set nets {}
    foreach inst $removed {
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && $other ne $port_net && [$other getSigType] eq "SIGNAL"} { lappend nets $other }
      }
    }
    $term disconnect
    $term connect $port_net
    foreach inst $removed { odb::dbInst_destroy $inst }
    # In the order found: sorted, the handles went by address, so the freed net ids and every later net's id
    # changed from run to run, and detailed routing with them
    set seen {}
    foreach other $nets {
      if {$other in $seen} continue
      lappend seen $other
      if {![llength [$other getITerms]] && ![llength [$other getBTerms]]} { odb::dbNet_destroy $other }
    }
  }

  # The partition pin, and at the port end the port buffer if there is one
  set port_terms [$port_net getITerms]
  if {[llength $port_terms] != 1} { error "$name: [llength $port_terms] pins on the port's net" }
  set port_term [lindex $port_terms 0]
  set port_buffer ""
  if {[[[$port_term getInst] getMaster] isBlock]} {
    set partition_term $port_term
    if {[string match scan_out* $name]} {
      set port_location [list [um [[$bterm getBBox] xMax]] [um $port_y]]
      set port_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeater_cell -net [get_nets -quiet [$port_net getName]] \
        -location $port_location -buffer_name scan_port]]
    }
  } else {
    set port_buffer [$port_term getInst]
    if {[string match scan_out* $name]} { $port_buffer swapMaster [[ord::get_db] findMaster $repeater_cell] }
    set inner_net [expr {[string match scan_in* $name] ? [[$port_buffer findITerm Y] getNet] : [[$port_buffer findITerm A] getNet]}]
    set partition_term ""
    foreach term [$inner_net getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} { set partition_term $term }
    }
    if {$partition_term eq ""} {
      error "$name: no partition pin behind its port buffer [$port_buffer getName] on [$inner_net getName]:\
        [lmap term [$inner_net getITerms] { $term getName }]"
    }
  }
  set pin_x [expr {([[$partition_term getBBox] xMin] + [[$partition_term getBBox] xMax]) / 2}]
  set pin_y [[$partition_term getBBox] yMin]
  # Chain points from the port end to the partition end
  set points [line_points [list $west_x $port_y] [list $west_x [expr {$pin_y == $array_south ? $array_south - $halo_dbu - [dbu 3.0] : $pin_y}]] $repeater_step]
  if {$pin_y == $array_south} {
    set south_y [expr {$array_south - $halo_dbu - [dbu 3.0]}]
    lappend points [list $west_x $south_y]
    set points [concat $points [line_points [list $west_x $south_y] [list $pin_x $south_y] $repeater_step]]
  } else {
    lappend points [list $west_x $pin_y]
    foreach channel $channels {
      if {$channel < $pin_x} { lappend points [list $channel $pin_y] }
    }
  }
  # Repeaters are inserted from the load end, each driving the one before it
  set ordered [expr {[string match scan_in* $name] ? [lreverse $points] : $points}]
  set load [expr {[string match scan_in* $name] ? $partition_term : [$port_buffer findITerm A]}]
  set index 0
  foreach point $ordered {
    set cell_name "scan_repeater_[regsub -all {\W} $name _]_$index"
    set load_pin [get_pins -quiet [$load getName]]
    if {[llength $load_pin] != 1} { error "$name: pin [$load getName] not found" }
    set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeater_cell -load_pins $load_pin \
      -location [list [um [lindex $point 0]] [um [lindex $point 1]]] -buffer_name $cell_name]]
    lappend held $repeater [[$repeater findITerm Y] getNet]
    incr repeaters
    set load [$repeater findITerm A]
    incr index
  }
  lappend held [$load getNet]
  if {$port_buffer ne ""} { lappend held $port_buffer }
}
puts "Scan wires: $repeaters repeaters"

# LINK WIRES
# Each link hop from one partition to the next gets held repeaters at fixed places: one halfway along a hop
# down a column, and on the hop from 2 to 4 one beside the driving pin and one in each channel that the hop
# passes, so that no wire between drivers is much longer than a partition's width. A hop across the
# channel of a pair stays one short held wire. Left to the placer and the resizer, the hops' buffers were
# spread over the strips: in top-probe-3 the hop from u_channel2 to u_channel4 ran through the west strip,
# where placement had put its buffer (-31.7 ps), and a hop down column 0 through the same strip, which
# left up to 268.6 ps of slew at four link inputs against the partition's 150. The link source's wire
# into u_channel0 stays with the resizer.
set link_repeater_cell BUFx12f_ASAP7_75t_L
set link_repeater_gap [dbu 1.5]  ;# from the partition's row halo into the channel
# The driving pin of a load pin's net, through the buffers on it, and whether each net on the way has only
# that one load
proc drivers_behind {load} {
  set buffers {}
  set single 1
  while {1} {
    set net [$load getNet]
    if {$net eq "NULL"} { error "[$load getName] is on no net" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "[$load getName]: no driver on [$net getName]" }
    set loads [lsearch -all -inline -not [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : ""} }] {}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { set single 0 }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [list $driver $buffers $single]
    }
    lappend buffers $inst
    set load [$inst findITerm A]
  }
}
# A partition pin's point in the channel beside it, at the pin's height
proc channel_point {term} {
  global halo_dbu link_repeater_gap
  set pin [$term getBBox]
  set edge [[$term getInst] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMax] == [$edge xMax]} { return [list [expr {[$edge xMax] + $halo_dbu + $link_repeater_gap}] $y] }
  if {[$pin xMin] == [$edge xMin]} { return [list [expr {[$edge xMin] - $halo_dbu - $link_repeater_gap}] $y] }
  error "[$term getName] is not on an east or west edge"
}
set link_repeaters 0
set link_hops {}
for {set n 0} {$n < 8} {incr n} {
  set partition [$block findInst u_channel$n]
  foreach load [$partition getITerms] {
    if {![string match {link_in*} [[$load getMTerm] getName]]} continue
    lassign [drivers_behind $load] driver buffers single
    set source [$driver getInst]
    if {![[$source getMaster] isBlock]} continue
    if {!$single} { error "[$load getName]: the hop from [$driver getName] has another load or a port" }
    set bit [string range [[$load getMTerm] getName] [string length link_in] end]
    if {[[$driver getMTerm] getName] ne "link_out$bit"} {
      error "[$load getName] is driven by [$driver getName]"
    }
    dict incr link_hops "[$source getName] to u_channel$n"
    # The buffers that placement put on the hop go, and the driver joins the load again
    if {[llength $buffers]} {
      set driver_net [$driver getNet]
      set inner {}
      foreach inst $buffers { lappend inner [[$inst findITerm Y] getNet] }
      $load disconnect
      foreach inst $buffers { odb::dbInst_destroy $inst }
      foreach net $inner { odb::dbNet_destroy $net }
      $load connect $driver_net
    }
    lassign [channel_point $driver] drive_x drive_y
    lassign [channel_point $load] load_x load_y
    set pin_dx [expr {abs([[$load getBBox] xMin] - [[$driver getBBox] xMin])}]
    set points {}
    if {$pin_dx < [dbu 1.0]} {
      # Down a column: halfway
      lappend points [list $drive_x [expr {($drive_y + $load_y) / 2}]]
    } elseif {abs($drive_x - $load_x) < [dbu 12.0]} {
      # Across the channel of a pair: one short wire
      if {abs($drive_y - $load_y) > [dbu 1.0]} { error "[$load getName]: the hop across the channel is not straight" }
    } else {
      # Over partitions: beside the driving pin, then in each channel between the two pins
      lappend points [list $drive_x $drive_y]
      set low [expr {min([[$driver getBBox] xMin], [[$load getBBox] xMin])}]
      set high [expr {max([[$driver getBBox] xMin], [[$load getBBox] xMin])}]
      foreach channel [lsort -integer [expr {$drive_x < $load_x ? "-increasing" : "-decreasing"}] $channels] {
        if {$channel > $low && $channel < $high && abs($channel - $drive_x) > [dbu 12.0]} {
          lappend points [list $channel $load_y]
        }
      }
    }
    # Repeaters are inserted from the load end, each driving the one before it
    set next $load
    set index [llength $points]
    foreach point [lreverse $points] {
      incr index -1
      set cell_name "link_repeater_u_channel${n}_[regsub -all {\W} $bit {}]_$index"
      set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell $link_repeater_cell \
        -load_pins [get_pins [$next getName]] -location [list [um [lindex $point 0]] [um [lindex $point 1]]] \
        -buffer_name $cell_name]]
      lappend held $repeater [[$repeater findITerm Y] getNet]
      incr link_repeaters
      set next [$repeater findITerm A]
    }
    lappend held [$next getNet]
  }
}
dict for {hop bits} $link_hops {
  if {$bits != 72} { error "link hop $hop: $bits bits" }
}
if {[dict size $link_hops] != 7} { error "[dict size $link_hops] link hops between partitions, not 7" }
puts "Link wires: [dict size $link_hops] hops between partitions, $link_repeaters repeaters"

# Held once every chain and hop stands, since no buffer goes in ahead of a held cell
foreach object $held { $object setDoNotTouch 1 }

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement -max_displacement $legalize_reach
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
estimate_parasitics -placement

# No cell stands on a partition
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getBBox] }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach partition $partitions {
    if {[$box xMin] < [$partition xMax] && [$partition xMin] < [$box xMax] && [$box yMin] < [$partition yMax] && [$partition yMin] < [$box yMax]} {
      error "[$inst getName] stands on a partition"
    }
  }
}

# REPORTS
# Worst setup slack by endpoint class; the partitions count with the setup of their timing view.
report_worst_slack -max
report_tns -max
proc worst_slack {pins} {
  set slack inf
  foreach path [find_timing_paths -to $pins -path_delay max -sort_by_slack -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
set partition_inputs [get_pins -of_objects [get_cells u_channel*] -filter "direction == input"]
foreach {label pins} [list "top registers" [get_pins */D] "top outputs" [all_outputs] "partition inputs" $partition_inputs] {
  puts [format "Worst setup slack to %s: %.1f ps" $label [worst_slack $pins]]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/5_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $report_dir/5_place_endpoints.rpt
report_design_area
report_cell_usage -file $report_dir/5_place_cells.rpt

set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $cell_area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + $cell_area}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts [format "Placed: %d top cells, %.1f um2, %.1f%% SLVT, %.1f%% of the area outside the partitions" \
  $cells $area [expr {100.0 * $slvt / $cells}] [expr {100 * $area / $free_area}]]

write_db $::env(OUTPUT_DB)
