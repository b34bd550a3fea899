# The router's own rule check around the nets that the ECO routed, on the spliced layout, where every net is a
# regular one again. In the scratch session the router sees the held nets only as special shapes, and its own
# check there does not see every fault that the same rules find between regular nets: on the head's top, 11
# corner-spacing and end-of-line faults after the first round (eco1-probe-2; 43 while the held line ends were
# read half a width long). Each net of a fault is written to VIOLATION_NETS, to be routed again.
source $::env(FLOW_ROOT)/common/platform.tcl

read_db $::env(INPUT_DB)
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]

# REGIONS
# Each routed net's pins, 3 um wider, with overlapping boxes merged
set margin [dbu 3]
set boxes {}
set file [open $::env(ROUTED_NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach object [concat [lmap iterm [$net getITerms] { $iterm getInst }] [$net getBTerms]] {
    set box [$object getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
close $file
set merged 1
while {$merged} {
  set merged 0
  set out {}
  foreach box $boxes {
    set joined 0
    for {set index 0} {$index < [llength $out]} {incr index} {
      lassign [lindex $out $index] a0 b0 a1 b1
      lassign $box x0 y0 x1 y1
      if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
        lset out $index [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} { lappend out $box }
  }
  set boxes $out
}

# CHECK
# A fault is the ECO's when one of its sources ("srcs: net:a net:b inst:c") is a routed net or a new cell.
# The others lie between kept shapes only; the check reads some there that sign-off's routing check of the
# start did not, and they are left alone.
set new_cells {}
set file [open $::env(CELL_REPORT)]
foreach line [split [read $file] \n] {
  set fields [split $line " "]
  if {[llength $fields] == 8 && [string match *_ASAP7_75t_* [lindex $fields 1]]} { dict set new_cells [lindex $fields 0] 1 }
}
close $file
set routed {}
set file [open $::env(ROUTED_NETS)]
foreach name [split [string trim [read $file]] \n] { dict set routed $name 1 }
close $file

set nets {}
set windows {}
set obstacles {}
set own_margin [dbu 0.1]
set faults 0
set ours 0
set index 0
# From round NEIGHBOUR_ROUND on, kept nets whose wires pass this close to a fault on its layer go round too,
# so that the router sees them as its own and holds the corner and end-of-line rules to them. With only the
# faults' nets, the head's top went from 43 faults to 15, 6 and 5, each new one against the next kept wire, while
# the held line ends were read half a width long; with their true ends, two rounds sufficed (eco1-probe-2).
# From the first round, at 1 um on every layer, 43 faults took 1,042 kept nets.
set reach [dbu 0.5]
set neighbours [expr {$::env(ROUND) >= $::env(NEIGHBOUR_ROUND)}]
foreach box $boxes {
  incr index
  set report $::env(REPORT_DIR)/eco_check_$index.rpt
  file delete $report
  drt::check_drc -box $box -output_file $report -marker_name eco_check_$index
  set file [open $report]
  set lines [split [read $file] \n]
  for {set at 0} {$at < [llength $lines]} {incr at} {
    if {![regexp {^\s*srcs:(.*)$} [lindex $lines $at] -> sources]} continue
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [lindex $lines [expr {$at + 1}]] -> x0 y0 x1 y1 layer]} {
      error "$report: no box after [lindex $lines $at]"
    }
    set fault_box [list $layer [expr {[dbu $x0] - $reach}] [expr {[dbu $y0] - $reach}] [expr {[dbu $x1] + $reach}] \
      [expr {[dbu $y1] + $reach}]]
    incr faults
    set fault_nets {}
    set mine 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^(net|inst|iterm|bterm|obs|blockage):(.+)$} $source -> kind name]} { error "$report: unreadable source $source" }
      if {$kind eq "inst" && [dict exists $new_cells $name]} { set mine 1 }
      if {$kind ne "net"} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "$report: no net $name" }
      if {[dict exists $routed $name]} { set mine 1 }
      if {[$net getSigType] ni {POWER GROUND}} { lappend fault_nets $name }
    }
    if {!$mine} continue
    incr ours
    foreach name $fault_nets { dict set nets $name 1 }
    lappend windows $fault_box
    # On M3, a fault of one routed net with itself gets only its own box, 0.1 um wider, as its obstruction
    if {[llength [regexp -all -inline {\S+} $sources]] > 1 || [llength $fault_nets] != 1} {
      lappend obstacles [concat $fault_box pair]
    } elseif {$layer eq "M3"} {
      lappend obstacles [list $layer [expr {[dbu $x0] - $own_margin}] [expr {[dbu $y0] - $own_margin}] \
        [expr {[dbu $x1] + $own_margin}] [expr {[dbu $y1] + $own_margin}] own]
    } else {
      lappend obstacles [concat $fault_box own]
    }
  }
  close $file
}
set fault_net_count [dict size $nets]

# NEIGHBOURS
# Nets with a non-default rule (the H-tree) stay where they are
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]] || [$net getWire] eq "NULL"} continue
  if {[$net getNonDefaultRule] ne "NULL"} continue
  if {![llength $windows] || !$neighbours} break
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin [$net getWire]
  set near 0
  while {!$near && [$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      foreach window $windows {
        lassign $window window_layer x0 y0 x1 y1
        if {$layer eq $window_layer && [$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]} { set near 1; break }
      }
      if {$near} break
    }
  }
  if {$near} { dict set nets [$net getName] 1 }
}
puts "Rule check: $faults faults in [llength $boxes] regions, $ours of them the ECO's, on $fault_net_count signal nets;\
  [expr {[dict size $nets] - $fault_net_count}] kept nets near them go round too"
set file [open $::env(VIOLATION_NETS) w]
foreach name [dict keys $nets] { puts $file $name }
close $file

# Each fault's window and kind go to the file of fault windows, which the next rounds' scratch sessions read
set file [open $::env(FAULT_WINDOWS) a]
foreach obstacle $obstacles { puts $file $obstacle }
close $file
