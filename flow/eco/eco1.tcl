source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]
set changed_nets {}

# DATABASE HELPERS
# Names as the database holds them: a netlist's \g_channel[0].x$_DFF_P_ is g_channel\[0\].x$_DFF_P_ here.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string trimleft $name \\]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no cell $name" }
  return $master
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Every net that gains or loses a pin is routed again
proc touch {net} {
  global changed_nets
  dict set changed_nets [$net getName] 1
}

# odb refuses to connect a pin of a dont_touch cell or net (ODB-0370), so the hold is lifted around it
proc join_pin {iterm net} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  set held_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_old
  }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held_inst
  $net setDoNotTouch $held_net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "net $name exists" }
  return $net
}

# A new cell stands at its target until legalization; new_cells keeps its name and target.
set new_cells {}
proc new_cell {master name target} {
  global new_cells
  set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
  if {$inst eq "NULL"} { error "instance $name exists" }
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
  return $iterm
}

# A flip-flop's value from QN, through the buffers and inverters of its distribution, as {net inverted}
proc distribution {flop} {
  set nets {}
  set queue [list [list [[pin $flop QN] getNet] 1]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] [list $net $inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [list [[pin [$iterm getInst] Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[pin [$iterm getInst] Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return [dict values $nets]
}

# The net of that distribution nearest a point, in the polarity asked for (1: inverted). Where the flip-flop
# has no copy of that polarity, a new inverter beside the point makes one from the nearest of the other.
proc signal_near {flop inverted target} {
  global inverter_count
  set best ""
  set best_distance inf
  set other ""
  set other_distance inf
  foreach entry [distribution $flop] {
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      set d [distance [centre [$iterm getInst]] $target]
      if {$polarity == $inverted && $d < $best_distance} { set best $net; set best_distance $d }
      if {$polarity != $inverted && $d < $other_distance} { set other $net; set other_distance $d }
    }
  }
  if {$best ne ""} { return $best }
  set inverter [new_cell INVx1_ASAP7_75t_R "eco1_copy\\\[$inverter_count\\\]" $target]
  set net [new_net "eco1_copy_out\\\[$inverter_count\\\]"]
  incr inverter_count
  join_pin [pin $inverter A] $other
  join_pin [pin $inverter Y] $net
  return $net
}
set inverter_count 0

# Mean of the instances' centres
proc middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# NEW REGISTERS
# Named as the patched synthesis names them, so that the registers of both netlists match by name
set file [open $::env(PATCHED_NETLIST)]
set netlist [read $file]
close $file
set mute_flops {}
set trip_first {}
set trip_second {}
foreach {- cell name} [regexp -all -inline {\n\s*(\w*DFF\w*)\s+(\S+)\s*\(} $netlist] {
  set name [db_name $name]
  if {[$block findInst $name] ne "NULL"} continue
  if {[regexp {^g_channel\\\[(\d)\\\]\.u_peak_monitor\.mute_request\$} $name -> n]} {
    dict set mute_flops $n $name
  } elseif {[regexp {^u_reg_port\.u_trip_sync\.stage1\\\[(\d)\\\]\$} $name -> n]} {
    dict set trip_first $n $name
  } elseif {[regexp {^u_reg_port\..*\\\[(\d)\\\]\$} $name -> n]} {
    dict set trip_second $n $name
  } else {
    error "the patched netlist has a new register $name that the ECO does not build"
  }
}
foreach group {mute_flops trip_first trip_second} {
  if {[dict size [set $group]] != 8} { error "$group: [dict size [set $group]] new registers, not 8" }
}

# The state register of the register execution is one-hot after synthesis. Its CHECK state (3) is the bit
# that the patched synthesis's recoding table gives; the start's table must agree.
proc check_state_bit {log} {
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {Recoding FSM `\$fsm\$\\u_reg_exec\.state\$\d+'[^\n]*\n[^\n]*\n((?:  [01]+ -> [-1]+\n)+)} $text -> table]} {
    error "$log has no recoding table for u_reg_exec.state"
  }
  foreach {- binary onehot} [regexp -all -inline {([01]+) -> ([-1]+)} $table] {
    if {$binary eq "011"} { return [expr {[string length $onehot] - 1 - [string first 1 $onehot]}] }
  }
  error "$log: CHECK (011) is missing from the recoding table"
}
set check_bit [check_state_bit $::env(PATCHED_SYNTH_LOG)]
if {[check_state_bit $::env(START_SYNTH_LOG)] != $check_bit} { error "the two syntheses code CHECK differently" }
puts "CHECK is u_reg_exec.state\[$check_bit\]"

# PA MUTE
# mute_request = ~reset_n | tripped | ~running, with running = state == 2'b10, and set by the channel's reset
# copy. It stands by the channel's state flip-flops, which the trip and reset wires pass, and its QN drives
# the crossing to the west strip through an inverter.
set repeater_reach 150.0         ;# um
set repeater_cell BUFx4_ASAP7_75t_R
for {set n 0} {$n < 8} {incr n} {
  set state0 [find_inst "g_channel\\\[$n\\\].u_control.state\\\[0\\\]\$_SDFFE_PN0P_"]
  set state1 [find_inst "g_channel\\\[$n\\\].u_control.state\\\[1\\\]\$_SDFFE_PN0P_"]
  set reset_copy [find_inst "g_channel\\\[$n\\\].u_control.reset_n\$_DFF_P_"]
  set trip [find_inst "g_channel\\\[$n\\\].u_peak_monitor.tripped\$_SDFF_PN0_"]
  set first [find_inst "u_reg_port.u_mute_sync.stage1\\\[$n\\\]\$_DFF_P_"]
  set second [find_inst "pa_mute\\\[$n\\\]\$_DFF_P_"]
  set target [middle [list $state0 $state1]]

  set flop [new_cell SDFHx1_ASAP7_75t_L [dict get $mute_flops $n] $target]
  set gate [new_cell OR4x1_ASAP7_75t_R "eco1_mute_gate\\\[$n\\\]" $target]
  set driver [new_cell INVx3_ASAP7_75t_R "eco1_mute_driver\\\[$n\\\]" $target]
  join_pin [pin $gate A] [signal_near $reset_copy 1 $target]
  join_pin [pin $gate B] [signal_near $trip 0 $target]
  join_pin [pin $gate C] [signal_near $state1 1 $target]
  join_pin [pin $gate D] [signal_near $state0 0 $target]
  set next [new_net "eco1_mute_next\\\[$n\\\]"]
  join_pin [pin $gate Y] $next
  join_pin [pin $flop D] $next
  set inverted [new_net "eco1_mute_request_n\\\[$n\\\]"]
  join_pin [pin $flop QN] $inverted
  join_pin [pin $driver A] $inverted
  set crossing [new_net "eco1_mute_request\\\[$n\\\]"]
  join_pin [pin $driver Y] $crossing

  # Repeaters along the south strip where the crossing runs further than repeater_reach (channel 5's state
  # flip-flops stand 242 um east of the synchronizer, and its first trial read 434 ps of slew against 320)
  lassign $target from_x from_y
  lassign [centre $first] to_x to_y
  set repeaters [expr {int(ceil(abs($from_x - $to_x) / double([dbu $repeater_reach]))) - 1}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set x [expr {round($from_x + ($to_x - $from_x) * $k / ($repeaters + 1.0))}]
    set repeater [new_cell $repeater_cell "eco1_mute_repeater\\\[$n\\\]\\\[$k\\\]" [list $x $from_y]]
    join_pin [pin $repeater A] $crossing
    set crossing [new_net "eco1_mute_request\\\[$n\\\]\\\[$k\\\]"]
    join_pin [pin $repeater Y] $crossing
  }

  # The old first stage takes mute_request; the new one takes the trip wire that it leaves
  set trip_wire [[pin $first D] getNet]
  join_pin [pin $first D] $crossing
  set target [centre $first]
  set new_first [new_cell SDFHx1_ASAP7_75t_L [dict get $trip_first $n] $target]
  set between [new_cell INVx1_ASAP7_75t_R "eco1_trip_stage\\\[$n\\\]" $target]
  set new_second [new_cell SDFHx1_ASAP7_75t_L [dict get $trip_second $n] $target]
  join_pin [pin $new_first D] $trip_wire
  set net [new_net "eco1_trip_first_n\\\[$n\\\]"]
  join_pin [pin $new_first QN] $net
  join_pin [pin $between A] $net
  set net [new_net "eco1_trip_first\\\[$n\\\]"]
  join_pin [pin $between Y] $net
  join_pin [pin $new_second D] $net
  set trip_copy [new_net "eco1_trip_copy_n\\\[$n\\\]"]
  join_pin [pin $new_second QN] $trip_copy

  # The alarm gates read the old second stage's QN through buffers; they move to the new second stage
  set moved 0
  foreach entry [distribution $second] {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|SDFH)} [[$inst getMaster] getName]]} continue
      if {!$inverted} { error "[$inst getName] reads pa_mute\[$n\] in true polarity" }
      join_pin $iterm $trip_copy
      incr moved
    }
  }
  if {$moved != 1} { error "pa_mute\[$n\] feeds $moved alarm gate inputs, not one" }
}

# ID
# ID bits 1:0 read 10 in place of 01. Both response bits are corrected where the response is loaded (state
# CHECK, a read, select_id the last select that writes bit 0 or 1): bit 0 is cleared and bit 1 set there.
proc exec_flop {name} { return [find_inst "u_reg_exec.$name\$_DFFE_PP_"] }
set check [find_inst "u_reg_exec.state\\\[$check_bit\\\]\$_DFF_P_"]
set command_write [exec_flop command_write]
set select_id [exec_flop select_id]
set later_a [lmap name {select_chan_enable select_chan_status select_page_status select_link_data_low} { exec_flop $name }]
set later_b [lmap name {select_alarm select_peak select_threshold} { exec_flop $name }]
set bit0 [find_inst "response_rdata\\\[0\\\]\$_SDFFCE_PP0P_"]
set bit1 [find_inst "response_rdata\\\[1\\\]\$_SDFFCE_PP0P_"]
set target [middle [concat $check $command_write $select_id $later_a $later_b]]

set none_a [new_cell AND4x1_ASAP7_75t_R eco1_id_gate_a $target]
set none_b [new_cell AND3x1_ASAP7_75t_R eco1_id_gate_b $target]
set condition [new_cell AND5x1_ASAP7_75t_R eco1_id_read_gate $target]
set condition_n [new_cell INVx1_ASAP7_75t_R eco1_id_read_inverter $target]
# The two gates stand in the read's path into the response bits, which met setup by only 0.6 ps at SS with
# RVT gates in the first trial, so they are SLVT
set clear0 [new_cell AND2x2_ASAP7_75t_SL eco1_id_bit0 [centre $bit0]]
set set1 [new_cell OR2x2_ASAP7_75t_SL eco1_id_bit1 [centre $bit1]]
foreach flop $later_a name {A B C D} { join_pin [pin $none_a $name] [signal_near $flop 1 $target] }
foreach flop $later_b name {A B C} { join_pin [pin $none_b $name] [signal_near $flop 1 $target] }
join_pin [pin $condition A] [signal_near $check 0 $target]
join_pin [pin $condition B] [signal_near $command_write 1 $target]
join_pin [pin $condition C] [signal_near $select_id 0 $target]
set net [new_net eco1_id_none_a]
join_pin [pin $none_a Y] $net
join_pin [pin $condition D] $net
set net [new_net eco1_id_none_b]
join_pin [pin $none_b Y] $net
join_pin [pin $condition E] $net
set read [new_net eco1_id_read]
join_pin [pin $condition Y] $read
join_pin [pin $condition_n A] $read
set read_n [new_net eco1_id_read_n]
join_pin [pin $condition_n Y] $read_n

join_pin [pin $clear0 A] [[pin $bit0 D] getNet]
join_pin [pin $clear0 B] $read_n
set net [new_net eco1_id_next0]
join_pin [pin $clear0 Y] $net
join_pin [pin $bit0 D] $net
join_pin [pin $set1 A] [[pin $bit1 D] getNet]
join_pin [pin $set1 B] $read
set net [new_net eco1_id_next1]
join_pin [pin $set1 Y] $net
join_pin [pin $bit1 D] $net

# CLOCK
# Leaf nets of the top's own tree of a clock: reached from its port through buffers only, so never behind a
# clock gate or inside a partition, and driving flip-flops
proc clock_leaves {port} {
  set leaves {}
  set seen {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[pin $inst Y] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks]} { dict set leaves [$net getName] [list $net $sinks] }
  }
  if {![dict size $leaves]} { error "no leaf net of $port" }
  return [dict values $leaves]
}

# The leaf whose nearest flip-flop is nearest the new one
proc hang_on_clock {flop leaves} {
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net sinks
    foreach sink $sinks {
      set d [distance [centre $sink] [centre $flop]]
      if {$d < $best_distance} { set best $net; set best_distance $d }
    }
  }
  join_pin [pin $flop CLK] $best
  return $best
}

set main_leaves [clock_leaves clk]
set register_leaves [clock_leaves reg_clk]
set clocked {}
foreach name [dict values $mute_flops] {
  dict lappend clocked [[hang_on_clock [find_inst $name] $main_leaves] getName] $name
}
foreach name [concat [dict values $trip_first] [dict values $trip_second]] {
  dict lappend clocked [[hang_on_clock [find_inst $name] $register_leaves] getName] $name
}

# SCAN
# A chain from its scan_in port: each flip-flop's QN reaches the next one's SI, through repeaters at most.
# Returns {flip-flop, the net on its SI, that net's driver or port} in chain order.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set links {}
  while {1} {
    set next {}
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue hop]
      foreach iterm [$hop getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend next [list $inst $hop]
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend queue [[pin $inst Y] getNet]
        }
      }
    }
    if {![llength $next]} break
    if {[llength $next] > 1} { error "chain $chain forks after [llength $links] flip-flops" }
    lassign [lindex $next 0] flop si_net
    set driver [$si_net getFirstOutput]
    if {$driver ne "NULL"} {
      set from [centre [$driver getInst]]
    } else {
      set box [$port getBBox]
      set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend links [list $flop $si_net $from]
    set net [[pin $flop QN] getNet]
    if {[llength $links] > 10000} { error "chain $chain does not end" }
  }
  return $links
}

# Between the two neighbours where the new flip-flop adds the least wire; it never ends the chain
proc join_chain {chain flop} {
  set here [centre $flop]
  set best ""
  set best_cost inf
  foreach link [trace_chain $chain] {
    lassign $link next si_net from
    set cost [expr {[distance $from $here] + [distance $here [centre $next]] - [distance $from [centre $next]]}]
    if {$cost < $best_cost} { set best $link; set best_cost $cost }
  }
  lassign $best next si_net
  join_pin [pin $flop SI] $si_net
  join_pin [pin $flop SE] [[pin $next SE] getNet]
  set qn [[pin $flop QN] getNet]
  if {$qn eq "NULL"} {
    set qn [new_net "[$flop getName]_scan"]
    join_pin [pin $flop QN] $qn
  }
  join_pin [pin $next SI] $qn
  return [$next getName]
}

set stitched {}
foreach name [dict values $mute_flops] {
  dict set stitched $name [join_chain 16 [find_inst $name]]
}
foreach name [concat [dict values $trip_first] [dict values $trip_second]] {
  dict set stitched $name [join_chain 17 [find_inst $name]]
}
foreach chain {16 17} {
  puts "Scan chain $chain: [llength [trace_chain $chain]] flip-flops"
}

# PLACEMENT
# Fill goes, every start cell is locked, and the new cells are legalized from their targets. The fill comes
# back where no new cell stands, under its own name, and new fill closes the gaps.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  odb::dbInst_destroy $inst
}
set targets [lmap inst $new_cells { list [$inst getName] {*}[$inst getLocation] }]

# Rows within reach of a target, each with the spans that cells (the fill gone) take and the kept wires over it
set reach [dbu 12]
set low inf
set high -inf
foreach inst $new_cells {
  set low [expr {min($low, [lindex [$inst getLocation] 1] - $reach)}]
  set high [expr {max($high, [lindex [$inst getLocation] 1] + $reach)}]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $low || [$box yMin] >= $high} continue
  dict set rows [$box yMin] [list $row {} {}]
}
set row_height [[lindex [dict get $rows [lindex [dict keys $rows] 0]] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# Rows that a box touches, from the row height
proc rows_of {y0 y1} {
  global rows row_height
  set found {}
  dict for {y entry} $rows {
    if {$y < $y1 && $y0 < $y + $row_height} { lappend found $y }
  }
  return $found
}

proc row_add {y field item} {
  global rows
  set entry [dict get $rows $y]
  lset entry $field [concat [lindex $entry $field] [list $item]]
  dict set rows $y $entry
}

foreach inst [$block getInsts] {
  if {$inst in $new_cells} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $low || [$box yMin] >= $high} continue
  foreach y [rows_of [$box yMin] [$box yMax]] { row_add $y 1 [list [$box xMin] [$box xMax]] }
}

# Wires that stay: M2 and its vias to M1, where the new cells' pins are reached. A new cell under such a wire
# loses pin access, and a first trial left one short on a flip-flop's SI that the router could not clear.
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]] || [$net getWire] eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape yMax] <= $low || [$shape yMin] >= $high} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getBottomLayer] getName] ne "M1"} continue
      } elseif {[[$shape getTechLayer] getName] ne "M2"} {
        continue
      }
      foreach y [rows_of [$shape yMin] [$shape yMax]] {
        row_add $y 2 [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}

proc crossing_count {x0 x1 spans} {
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} { incr count }
  }
  return $count
}

# Each new cell takes the free span nearest its target with the fewest kept wires over it, within the reach
foreach inst $new_cells {
  lassign [$inst getLocation] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost inf
  dict for {y entry} $rows {
    if {abs($y - $target_y) > $reach} continue
    lassign $entry row used wires
    set site [[$row getSite] getWidth]
    set row_box [$row getBBox]
    set first [expr {max([$row_box xMin], $target_x - $reach)}]
    set first [expr {[$row_box xMin] + (($first - [$row_box xMin] + $site - 1) / $site) * $site}]
    for {set x $first} {$x + $width <= min([$row_box xMax], $target_x + $reach)} {incr x $site} {
      if {[crossing_count $x [expr {$x + $width}] $used]} continue
      set blocked [crossing_count $x [expr {$x + $width}] $wires]
      set cost [expr {abs($x - $target_x) + abs($y - $target_y) + $blocked * $reach}]
      if {$cost < $best_cost} { set best [list $x $y [$row getOrient] $blocked]; set best_cost $cost }
    }
  }
  if {$best eq ""} { error "no free site within [um $reach] um of [$inst getName]'s target" }
  lassign $best x y orient blocked
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set blocked_cells [$inst getName] $blocked
  row_add $y 1 [list $x [expr {$x + $width}]]
}
set report [open $report_dir/eco1_cells.txt w]
puts $report "# new cell, cell type, target and legal place (um), move, kept M2 wires over it"
foreach target $targets {
  lassign $target name x y
  set inst [find_inst $name]
  lassign [$inst getLocation] legal_x legal_y
  puts $report [format "%s %s %.3f %.3f %.3f %.3f %.3f %d" $name [[$inst getMaster] getName] [um $x] [um $y] \
    [um $legal_x] [um $legal_y] [um [expr {abs($legal_x - $x) + abs($legal_y - $y)}]] [dict get $blocked_cells $name]]
}

# Fill back. The filler placer names each filler by its row and site, so a gap that no new cell reaches gets
# exactly the fill that it had.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers {*}[lmap name $fill_cells { regsub {_L$} $name _$flavour }]
}
filler_placement $fillers
set kept 0
set start_fill {}
foreach entry $fill {
  lassign $entry name master x y
  dict set start_fill $name [list $master $x $y]
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} {
    incr kept
  } else {
    puts $report "fill removed: $name $master"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" && ![dict exists $start_fill [$inst getName]]} {
    puts $report "fill added: [$inst getName] [[$inst getMaster] getName]"
  }
}
global_connect
connect_held_supplies
check_supplies
check_placement -verbose
puts "Fill: [llength $fill] cells at the start, $kept of them unchanged"

# CHECKS AND OUTPUT
# Every net that the ECO touched still has a driver and a load, so no cell is left without a load
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is gone" }
  set drivers 0
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers + [llength [$net getBTerms]] == 0 || $loads == 0} { error "net $name has $drivers drivers and $loads loads" }
  if {[$block findInst $name] ne "NULL"} { error "net $name has the name of an instance" }
}
foreach {leaf names} $clocked { puts $report "clock $leaf: [join $names { }]" }
foreach {name next} $stitched { puts $report "scan $name before $next" }
puts $report "changed nets: [dict size $changed_nets]"
close $report

set file [open $::env(CHANGED_NETS) w]
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $file $name
}
close $file
puts "New cells: [llength $new_cells]; changed nets: [dict size $changed_nets]"
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
