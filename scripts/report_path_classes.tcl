source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
source $::env(FLOW_ROOT)/top/corners.tcl
set corner $::env(CORNER)
set report $::env(CLASS_REPORT)
set start [clock seconds]

# INPUTS
foreach name [list $::env(INPUT_DB) $::env(SPEF) $::env(BLOCK_VIEW)_$corner.lib $::env(SDC_FILE)] {
  if {![file readable $name]} { error "$name is missing" }
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
read_top_libraries [list $corner]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Every driver with a load takes its wires from the file. The last partition's link outputs drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split [string trim $annotation] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} { error "can't parse the annotation report line '$line'" }
  set term [$block findITerm $name]
  if {$term eq "NULL"} { set term [$block findBTerm $name] }
  if {$term eq "NULL"} { error "the annotation report names $name, which is no pin or port" }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded drivers without parasitics in $::env(SPEF), first [lindex $unannotated 0]"
}

# CLASS QUERIES
proc named {objects pattern} {
  lmap object $objects { if {[regexp $pattern [get_name $object]]} { set object } else continue }
}
proc unnamed {objects pattern} {
  lmap object $objects { if {[regexp $pattern [get_name $object]]} continue; set object }
}
proc fanout_ends {pins} {
  if {![llength $pins]} { return {} }
  return [get_fanout -from $pins -endpoints_only -flat]
}
proc register_outputs {clock} {
  return [get_pins -of_objects [all_registers -clock $clock] -filter "direction == output"]
}
set partition_pins [get_pins -of_objects [partition_instances]]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set scan_and_register_ports {^(scan_|reg_|pa_mute|alarm)}

# An endpoint takes the first class that matches it, in this order. The clk registers that capture the
# register port's reg_clk data therefore count with the register port, and the scan outputs with scan.
set queries [dict create]
dict set queries scan [concat [named [all_registers -data_pins] {^SI$}] [named $partition_pins {^scan_in}] \
  [named $outputs {^scan_}] [fanout_ends [named $inputs {^scan_}]]]
dict set queries write_link [concat [named $partition_pins {^link_(in|out)}] \
  [fanout_ends [named $partition_pins {^link_out}]]]
dict set queries register_port [concat [all_registers -clock reg_clk -data_pins] [fanout_ends [register_outputs reg_clk]] \
  [named $outputs {^(reg_|pa_mute|alarm)}] [fanout_ends [named $inputs {^reg_}]]]
dict set queries other_ports [concat [unnamed $outputs $scan_and_register_ports] \
  [fanout_ends [unnamed $inputs $scan_and_register_ports]]]
dict set queries functional [concat [all_registers -clock clk -data_pins] [fanout_ends [register_outputs clk]]]

# CLASSES
set endpoints [sta::endpoints]
set matches {}
dict for {class pins} $queries {
  foreach pin $pins { dict lappend matches [get_full_name $pin] $class }
}
set classes {}
set shared {}
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {![dict exists $matches $name]} { error "endpoint $name falls in no class" }
  set found [lsort -unique [dict get $matches $name]]
  set class [lindex [lmap class [dict keys $queries] { if {$class in $found} { set class } else continue }] 0]
  dict lappend classes $class $pin
  foreach other $found { if {$other ne $class} { dict incr shared "$class $other" } }
}
foreach class [dict keys $queries] {
  if {![dict exists $classes $class]} { error "class $class has no endpoint" }
  puts [format "%s %-14s %5d endpoints" $corner $class [llength [dict get $classes $class]]]
}
dict for {pair count} $shared {
  lassign $pair class other
  puts [format "%s %-14s %5d of them also match the %s query" $corner $class $count $other]
}

# WORST PATHS
# {slack endpoint startpoint} over every path group, or {} where no path is constrained
proc worst {delay arguments} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay {*}$arguments -sort_by_slack -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
    }
  }
  return $found
}

set rows {}
set lowest {max {} min {}}
foreach class {functional scan write_link register_port other_ports all} {
  if {$class eq "all"} {
    set arguments {}
    set count [llength $endpoints]
  } else {
    set arguments [list -to [dict get $classes $class]]
    set count [llength [dict get $classes $class]]
  }
  set row [list $class $corner $count]
  set ends {}
  foreach delay {max min} {
    set found [worst $delay $arguments]
    if {$found eq ""} {
      lappend row -
      lappend ends -
      continue
    }
    lassign $found slack endpoint startpoint
    lappend row [format %.1f $slack]
    lappend ends $endpoint
    puts [format "%s %-14s %-5s %8.1f ps from %s to %s" $corner $class [dict get {max setup min hold} $delay] $slack $startpoint $endpoint]
    if {$class ne "all" && ([dict get $lowest $delay] eq "" || $slack < [dict get $lowest $delay])} { dict set lowest $delay $slack }
  }
  lappend rows [format "%-14s %-6s %9s %9s %9s  %-60s %s" {*}$row {*}$ends]
}

# The classes together hold every constrained path
foreach delay {max min} {
  set overall [worst_slack $delay $corner]
  if {abs($overall - [dict get $lowest $delay]) > 0.01} {
    error [format "worst %s slack %.2f ps over all paths, %.2f ps over the classes" $delay $overall [dict get $lowest $delay]]
  }
}

# REPORT
file mkdir [file dirname $report]
set fresh [expr {![file exists $report] || [file size $report] == 0}]
set file [open $report a]
if {$fresh} {
  puts $file [format "%-14s %-6s %9s %9s %9s  %-60s %s" class corner endpoints setup_ps hold_ps setup_endpoint hold_endpoint]
}
puts $file "$corner database $::env(INPUT_DB) parasitics $::env(SPEF) views $::env(BLOCK_VIEW)"
puts $file [join $rows "\n"]
close $file

# Every line of the report reads back, with one row of each class at this corner
set file [open $report]
set text [read $file]
close $file
set seen {}
set number {-?\d+\.\d|-}
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^class +corner +endpoints +setup_ps +hold_ps +setup_endpoint +hold_endpoint$} $line]} continue
  if {[regexp {^\S+ database \S+ parasitics \S+ views \S+$} $line]} continue
  if {![regexp "^(\\S+) +(\\S+) +\\d+ +($number) +($number)  +\\S+ +\\S+\$" $line -> class row_corner]} {
    error "$report: can't parse '$line'"
  }
  if {[dict exists $seen $row_corner $class]} { error "$report: two rows of $class at $row_corner" }
  dict set seen $row_corner $class 1
}
foreach class {functional scan write_link register_port other_ports all} {
  if {![dict exists $seen $corner $class]} { error "$report: no row of $class at $corner" }
}
puts [join $rows "\n"]
puts "PATH CLASSES $corner done in [expr {[clock seconds] - $start}] s"
