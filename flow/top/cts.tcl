source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
source $::env(FLOW_ROOT)/top/corners.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_db $::env(INPUT_DB)
read_top_libraries {SS FF}
read_constraints $::env(SDC_FILE)
free_scan_enable
set_platform_rc
# Clock nets above the leaves run across on M6 and up and down on M7
set_wire_rc -clock -layers [split $htree_layers -]
set_routing_layers -signal M2-M7 -clock $htree_layers
set_thread_count $::env(NUM_THREADS)
set_dont_use $dont_use_place
set block [ord::get_db_block]

# TOP CLOCK TREES
# The partitions' clock pins leave the clk net first, so that the tree builder balances only the top's
# own flip-flops and clock gates. reg_clk gets an ordinary tree.
set south_top inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm $clock_pin] disconnect
    set south_top [expr {min($south_top, [[$inst getBBox] yMin])}]
  }
}

# The flip-flops above the south strip, in the west strip and a few in the channels, leave the clk net too
# and get a tree of their own behind a trunk. In one tree with the south strip they hung on a long branch
# that came out up to 180 ps late. A flip-flop at the west strip's foot, west of the partitions and in the
# rows of their halo above the south strip, joins the west tree as well: left in the south tree, one hung on
# a leaf 69 um east of it and broke the clock slew limit (top-route-6). The channels' flip-flops in those
# rows stay in the south tree: moved to the west tree, two of them missed hold by 13 ps into the south
# strip's flip-flops (top-route-7).
set array_west inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set array_west [expr {min($array_west, [[$inst getBBox] xMin])}] }
}
set clock_port [$block findBTerm clk]
set west_sinks {}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set in_west_foot [expr {[$box xMax] <= $array_west && [$box yMin] >= $south_top - [dbu $partition_halo]}]
  if {[$box yMin] < $south_top && !$in_west_foot} continue
  if {[string match ICG* [[$inst getMaster] getName]]} { error "clock gate [$inst getName] stands outside the south strip" }
  lappend west_sinks $iterm
  $iterm disconnect
}

clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -sink_clustering_enable \
  -dont_use_dummy_load

# FAR SINKS
# The tree builder's sink clustering now and then hangs a sink on a leaf far from it: 69 um in top-route-6 and
# 104 um in top-route-7, where the leaf wire broke the clock slew limit. A sink further than leaf_reach from
# its leaf buffer moves to the nearest buffer of the same tree that drives sinks, where that one is nearer.
# Sinks here are flip-flops and latches; a clock gate keeps the level the builder gave it.
# The tree is the one the builder named the net after (clknet_leaf_N_ROOT, clknet_L_I_J_ROOT), so that
# a sink never crosses a clock gate or leaves its clock.
proc tree_root {net} {
  if {[regexp {^clknet_(?:leaf_[0-9]+|(?:[0-9]+_)+)(.+)$} [$net getName] -> root]} { return $root }
  return ""
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [list $x $y]
}
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]] &&
    ![string match ICG* [$master getName]]}]
}
proc leaf_distance {a b} {
  lassign [pin_xy $a] ax ay
  lassign [pin_xy $b] bx by
  return [um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}
set leaves [dict create]
foreach net [$block getNets] {
  set root [tree_root $net]
  set driver [tree_driver $net]
  if {$root eq "" || $driver eq ""} continue
  set has_sink 0
  foreach iterm [$net getITerms] { if {[is_sink $iterm]} { set has_sink 1; break } }
  if {!$has_sink} continue
  dict lappend leaves $root [list $net $driver]
}
set moved 0
dict for {root nets} $leaves {
  foreach entry $nets {
    lassign $entry net driver
    foreach iterm [$net getITerms] {
      if {![is_sink $iterm]} continue
      set reach [leaf_distance $iterm $driver]
      if {$reach <= $leaf_reach} continue
      set best $net
      set best_reach $reach
      foreach other $nets {
        lassign $other other_net other_driver
        set distance [leaf_distance $iterm $other_driver]
        if {$distance < $best_reach} {
          set best $other_net
          set best_reach $distance
        }
      }
      if {$best eq $net} continue
      puts [format "Far sink %s: %.1f um from [[$driver getInst] getName], now %.1f um from %s" \
        [[$iterm getInst] getName] $reach $best_reach [[[tree_driver $best] getInst] getName]]
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
}
puts "Far sinks moved to a nearer leaf: $moved"
repair_clock_nets

# H-TREE
source $::env(FLOW_ROOT)/top/htree.tcl
# Its buffers are held with dont_touch, which global_connect passes over (24 supply pins on no net in top-route-1)
puts "H-tree supply pins connected: [connect_held_supplies]"

# WEST TRUNK
# The trunk runs west along the foot of the south strip from the clk pin, then north up the middle of the
# west strip to the west flip-flops' mean height, with buffers evenly spaced on each leg.
set west_x [expr {([[$block getCoreArea] xMin] + [[$partition(0,0) getBBox] xMin]) / 2}]
set west_y [expr {round([tcl::mathop::+ {*}[lmap iterm $west_sinks {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $west_sinks]))}]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set points {}
foreach {x0 y0 x1 y1} [list $pin_x $root_y $west_x $root_y $west_x $root_y $west_x $west_y] {
  set parts [expr {max(1, int(ceil([um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] / $west_trunk_step)))}]
  for {set part 1} {$part <= $parts} {incr part} {
    lappend points [expr {$x0 + ($x1 - $x0) * $part / $parts}] [expr {$y0 + ($y1 - $y0) * $part / $parts}]
  }
}
set west_net [$clock_port getNet]
set index 0
foreach {x y} $points {
  set buffer [place_clock_buffer clock_west_buffer_$index $west_trunk_cell $x $y]
  [$buffer findITerm A] connect $west_net
  set west_net [tree_net clock_west_$index]
  [$buffer findITerm Y] connect $west_net
  if {$index == 0} { set west_head [$buffer findITerm A] }
  incr index
}

# WEST LEAVES
# The west flip-flops share leaf buffers in groups taken in order of height: those in the strip apart from
# the few that placement left in each channel between partition columns, and each of those split where the
# next flip-flop stands more than west_leaf_span above the first of its run. Three channel flip-flops 103 um
# apart on one leaf reached 65 um from its buffer on the clock-tree stage alone. The stock tree builder can't
# run a second time in one session (CTS-0065), so the leaves are placed here.
proc by_height {a b} {
  return [expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}]
}
set column_ends [lsort -integer -unique [lmap inst $partitions {[$inst getBBox] xMax}]]
set areas [dict create]
foreach iterm $west_sinks {
  set x [[[$iterm getInst] getBBox] xMin]
  set gap 0
  foreach edge $column_ends { if {$x >= $edge} { incr gap } }
  dict lappend areas $gap $iterm
}
set leaf 0
foreach gap [lsort -integer [dict keys $areas]] {
  set runs {}
  set run {}
  foreach iterm [lsort -command by_height [dict get $areas $gap]] {
    set y [lindex [[$iterm getInst] getLocation] 1]
    if {[llength $run] && $y - $run_base > [dbu $west_leaf_span]} {
      lappend runs $run
      set run {}
    }
    if {![llength $run]} { set run_base $y }
    lappend run $iterm
  }
  lappend runs $run
  foreach sinks $runs {
    set groups [expr {int(ceil([llength $sinks] / double($west_leaf_size)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * [llength $sinks] / $groups}] [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap iterm $members {lindex [[$iterm getInst] getLocation] 0}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap iterm $members {lindex [[$iterm getInst] getLocation] 1}]] / double([llength $members]))}]
      set buffer [place_clock_buffer clock_west_leaf_buffer_$leaf $west_leaf_cell $x $y]
      [$buffer findITerm A] connect $west_net
      set net [tree_net clock_west_leaf_$leaf]
      [$buffer findITerm Y] connect $net
      foreach iterm $members { $iterm connect $net }
      incr leaf
    }
  }
}
puts "West leaves: $leaf"
set farthest {0.0 none}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [tree_driver $net]
  if {$driver eq ""} continue
  foreach iterm [$net getITerms] {
    if {[is_sink $iterm] && [leaf_distance $iterm $driver] > [lindex $farthest 0]} {
      set farthest [list [leaf_distance $iterm $driver] [[$iterm getInst] getName]]
    }
  }
}
puts [format "Farthest flip-flop from its clock buffer: %.1f um (%s)" {*}$farthest]

# BALANCE
# The top's flip-flops are balanced to the mean arrival at the partitions' flip-flops, which is the tap
# arrival plus the partition's own insertion. A chain of buffers at the clk pin ahead of each strip's tree
# makes up the difference at SS.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_clock_parasitics
set taps [lmap inst $partitions {string cat [$inst getName] / $clock_pin}]
proc tap_mean {corner} {
  global taps
  set sum 0.0
  foreach pin $taps { set sum [expr {$sum + [clock_arrival $pin clk $corner]}] }
  return [expr {$sum / [llength $taps]}]
}

# Mean arrival at each strip's clk flip-flops (ps)
set west_names [lmap iterm $west_sinks {[$iterm getInst] getName}]
proc strip_means {corner} {
  global west_names
  lassign [::clock_arrival::measure clk] name pins means
  set sums {south 0.0 west 0.0}
  set counts {south 0 west 0}
  dict for {pin corners} $pins {
    set strip [expr {[[[sta::sta_to_db_pin $pin] getInst] getName] in $west_names ? "west" : "south"}]
    dict set sums $strip [expr {[dict get $sums $strip] + [sta::time_sta_ui [dict get $corners $corner]]}]
    dict incr counts $strip
  }
  return [dict map {strip sum} $sums { expr {$sum / [dict get $counts $strip]} }]
}

set port_net [$clock_port getNet]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set chain_y [expr {$root_y + $row_height}]
set heads(west) [list $west_head]
set heads(south) {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ni [list $root [$west_head getInst]]} { lappend heads(south) $iterm }
}
set chain_x(south) [expr {$pin_x + 2 * [dbu $htree_tap_gap]}]
set chain_x(west) [expr {$pin_x - 2 * [dbu $htree_tap_gap] - [[[ord::get_db] findMaster $delay_cell] getWidth]}]
foreach strip {south west} {
  set links($strip) 0
  set done($strip) 0
}
while {!$done(south) || !$done(west)} {
  # The target is taken again each round. While the clk pin still drives the strips' trees, its slow edge
  # puts the taps 65 ps late at SS.
  set target [expr {[tap_mean SS] + [partition_insertion SS]}]
  set means [strip_means SS]
  foreach strip {south west} {
    if {$done($strip)} continue
    set mean [dict get $means $strip]
    if {$links($strip)} {
      set step [expr {$mean - $last_mean($strip)}]
      if {$mean + $step / 2 >= $target} { set done($strip) 1; continue }
    } elseif {$mean >= $target} {
      set done($strip) 1
      continue
    }
    if {$links($strip) == 40} { error "the $strip delay chain reached 40 buffers and its clk flip-flops are still early" }
    set last_mean($strip) $mean
    set link [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clock_delay_${strip}_buffer_$links($strip)]
    $link setLocation $chain_x($strip) [expr {$chain_y + $links($strip) * $row_height}]
    $link setPlacementStatus PLACED
    set net [tree_net clock_delay_${strip}_$links($strip)]
    foreach iterm $heads($strip) {
      $iterm disconnect
      $iterm connect $net
    }
    [$link findITerm A] connect $port_net
    [$link findITerm Y] connect $net
    set heads($strip) [list [$link findITerm A]]
    incr links($strip)
  }
  estimate_clock_parasitics
}
foreach corner {SS FF} {
  set means [strip_means $corner]
  puts [format "Balance at %s: taps %.1f ps, partition insertion %.1f ps, target %.1f ps, south strip %.1f ps, west strip %.1f ps" \
    $corner [tap_mean $corner] [partition_insertion $corner] [expr {[tap_mean $corner] + [partition_insertion $corner]}] \
    [dict get $means south] [dict get $means west]]
}
puts "Delay buffers: $links(south) south, $links(west) west"
detailed_placement -max_displacement $legalize_reach

# REPAIR
# The constraints are read again now that the tree stands, so that the port delays count from the mean
# arrival at the registers.
read_constraints $::env(SDC_FILE)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_clock_parasitics
repair_timing -setup -repair_tns 100
# SCAN INPUT HOLD
# The partition's port budget takes its scan inputs at least 40 ps after the mean clock arrival, and its timing
# views hold them to that, so that the partition carries no hold delay of its own there (about 120 ps at SS
# on the far partitions' setup in make-signoff-2). The chains into the partitions nearest the west edge are
# shorter than that at FF, so the last net of each scan-in chain, from its last repeater to the partition pin,
# is released for hold repair; the repeaters and the rest of the chain stay held.
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match {scan_in*} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    $net setDoNotTouch 0
    incr released
  }
}
if {$released != 16} { error "released $released scan-in nets, expected 16" }
puts "Scan input hold: $released partition-end nets released for hold repair"
# Hold repair stops at the buffer limit (RSZ-0060) and leaves the rest to the report
hold_repair_constraints
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit} message]} {
  puts "Hold repair stopped: $message"
}
restore_constraints
detailed_placement -max_displacement $legalize_reach
check_placement -verbose
estimate_clock_parasitics

# REPORTS
source $::env(FLOW_ROOT)/top/report.tcl
report_stage 6_cts

write_db $::env(OUTPUT_DB)
