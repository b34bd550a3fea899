# OpenSTA ends with status 0 after a Tcl error, so the script runs itself under catch and exits 1 on any error
if {![info exists ::guarded]} {
  set ::guarded 1
  if {[catch {source [info script]} message]} {
    puts "FAIL  [file tail $::env(SDC_FILE)]: $message"
    exit 1
  }
  exit 0
}

source $::env(FLOW_ROOT)/common/platform.tcl
set corner $::env(CORNER)
set sdc_file $::env(SDC_FILE)
set name [file tail $sdc_file]
set failures {}

# TEXT
# Integration reads the file in a tool of its own, which has neither the sign-off scripts nor at_mean_arrival
set file [open $sdc_file]
set lines [split [read -nonewline $file] "\n"]
close $file
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(^|[;\[\{])\s*source\s} $line]} { lappend failures "line $number sources a file: $line" }
  if {[regexp {\y(at_mean_arrival|mean_clock_arrival)\y} $line -> procedure]} {
    lappend failures "line $number calls $procedure: $line"
  }
}

# NETLIST, LIBERTY AND PARASITICS
suppress_msg 1212
set libraries [concat [corner_libs $corner] $macro_libs]
if {[info exists ::env(BLOCK_VIEW)]} { lappend libraries $::env(BLOCK_VIEW)_$corner.lib }
foreach library $libraries { read_liberty $library }
read_verilog $::env(NETLIST)
if {![link_design $::env(DESIGN)]} { error "$::env(DESIGN) does not link" }
read_spef $::env(SPEF)

# CONSTRAINTS
# The first error or undefined command stops the read
set sta_continue_on_error 0
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc_file} message]
set log [sta::redirect_string_end]
puts $log
if {$stopped} { lappend failures "read stops: $message" }
foreach line [split $log "\n"] {
  if {[regexp {^(Warning|Error)} $line]} { lappend failures "read gives: $line" }
}

# PORT DELAYS
# Taken from the constraints as the tool holds them. A port held by case analysis has no timing in the mode.
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set file [open $written]
set held_lines [split [read -nonewline $file] "\n"]
close $file
file delete $written
set delays {}
foreach line $held_lines {
  if {![regexp {^(set_input_delay|set_output_delay|set_case_analysis) } $line -> command]} continue
  if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    if {$command eq "set_case_analysis"} continue
    error "line of write_sdc not parsed: $line"
  }
  dict set delays $port $command 1
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set counts {input 0 output 0}
set missing {}
set held {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set direction [get_property $port direction]
  if {$port_name in $clock_ports} continue
  if {[dict exists $delays $port_name set_case_analysis]} {
    lappend held $port_name
    continue
  }
  set wanted [dict get {input set_input_delay output set_output_delay} $direction]
  if {[dict exists $delays $port_name $wanted]} {
    dict incr counts $direction
  } else {
    lappend missing $port_name
  }
}
if {[llength $missing]} {
  lappend failures "[llength $missing] ports without a delay: [join [lrange [lsort -dictionary $missing] 0 9]]"
}
if {![dict get $counts input] || ![dict get $counts output]} { lappend failures "no input or no output delay at all" }

# RESULT
foreach failure $failures { puts "FAIL  $name $failure" }
if {[llength $failures]} { error "the faults above" }
puts [format "ok    %s on %s at %s: no source, no at_mean_arrival, no warning, %d inputs and %d outputs with delays, clocks %s, %s by case analysis" \
  $name [file tail $::env(NETLIST)] $corner [dict get $counts input] [dict get $counts output] \
  [lsort $clock_ports] [expr {[llength $held] ? [join [lsort $held] ", "] : "no port"}]]
