# Sourced by the flat timing run in the functional mode. OpenSTA has no time at a hierarchical pin, so an input
# is read at the first cell pins inside the copy and an output at the partition's own driver: the wire between
# that pin and the partition edge counts with the top. That short wire makes the top's maximum part longer and
# its minimum part later than at the edge, so the minimum side reads a few picoseconds in the top's favour.

# CLOCK
# Mean arrival of the active edge at each copy's flip-flops, midway between early and late
set boundary_means {}
dict for {pin corners} [dict get [::clock_arrival::latencies [list fakeregfile_64x64]] clk] {
  if {[regexp {^(u_channel\d+)/} [get_full_name $pin] -> copy]} {
    dict lappend boundary_means $copy [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
}
foreach copy $copies {
  if {![dict exists $boundary_means $copy]} { error "boundary: clk reaches no flip-flop of $copy" }
}

set file [open $::env(FLOW_ROOT)/constraints/dpd_top.$mode.sdc]
set text [read $file]
close $file
foreach side {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$side (\[0-9.\]+) \\\[all_clocks\\\]$" $text -> uncertainty($side)]} {
    error "boundary: dpd_top.$mode.sdc sets no $side uncertainty for all clocks"
  }
}
set period [get_property [get_clocks clk] period]

# PORT TIMES
# The maximum side at SS, where setup is timed, and the minimum side at every other corner. Each run writes one
# side only, since the path searches through the drivers are slow.
# Maximum side. Input: latest arrival at the copy's first cells, less the copy's mean. Output: the copy's mean
# plus the period, less the setup uncertainty (which the partition's budget already holds), less the required
# time at its driver. The required time comes from the worst path through the driver: the graph's own required
# time at u_channel0's out_i[0] driver read 33 ps later than that path's.
# Minimum side. Input: earliest arrival at the copy's first cells, less the copy's mean. Output: the earliest
# time at which the top lets the data change at the driver (its arrival on the worst hold path through it, less
# that path's slack), less the hold uncertainty that the partition's budget already holds, less the copy's mean.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set lines [list "# flat timing, $mode mode, $corner corner, $delay delays, times in ps" \
  [format "# period %.1f, setup uncertainty %.1f, hold uncertainty %.1f" $period $uncertainty(setup) $uncertainty(hold)] \
  "# copy mean_arrival flops"]
foreach copy $copies {
  set values [dict get $boundary_means $copy]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set boundary_mean $copy $mean
  lappend lines [format "mean %s %.1f %d" $copy $mean [llength $values]]
}
lappend lines "# copy port direction top_part_ps cell_pin"
foreach copy $copies {
  set mean [dict get $boundary_mean $copy]
  foreach port [get_pins $copy/*] {
    set name [string range [get_full_name $port] [string length $copy/] end]
    set direction [get_property $port direction]
    set net [get_nets -quiet $copy/$name]
    if {$net eq ""} { error "boundary: no net $copy/$name inside the copy" }
    set worst ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $direction} continue
      if {$direction eq "input"} {
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $delay]
        set tag [expr {$path eq "NULL" ? "" : [$path tag]}]
        if {![regexp {^\S+ \S+ \S+ clk } $tag] || [string match "*(clock*" $tag]} continue
        set part [expr {[sta::time_sta_ui [$path arrival]] - $mean}]
      } else {
        set ends [find_timing_paths -through $pin -to [get_clocks clk] -path_delay $delay -group_path_count 1]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        set arrival ""
        foreach point [get_property $end points] {
          if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} { set arrival [get_property $point arrival] }
        }
        if {$arrival eq ""} { error "boundary: the worst path through [get_full_name $pin] does not list it" }
        set slack [get_property $end slack]
        if {$delay eq "max"} {
          set part [expr {$period + $mean - $uncertainty(setup) - $arrival - $slack}]
        } else {
          set part [expr {$arrival - $slack - $uncertainty(hold) - $mean}]
        }
      }
      # An input's earliest arrival is its worst on the minimum side; elsewhere the largest part is the worst
      set sign [expr {$direction eq "input" && $delay eq "min" ? -1 : 1}]
      if {$worst eq "" || $sign * $part > $sign * [lindex $worst 0]} {
        set worst [list $part [get_full_name $pin]]
      }
    }
    if {$worst eq ""} {
      lappend lines [format "port %s %s %s - -" $copy $name $direction]
    } else {
      lappend lines [format "port %s %s %s %.1f %s" $copy $name $direction {*}$worst]
    }
  }
}
set file [open $report_dir/boundary.txt w]
puts $file [join $lines "\n"]
close $file
puts "Partition boundary times: $report_dir/boundary.txt"
