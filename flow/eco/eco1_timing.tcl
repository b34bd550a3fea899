# Setup and hold of the ECO top on its extracted wires at CORNER, in the mode of SDC_FILE: the worst path
# overall and the worst through a new cell. A negative slack, a slew or a capacitance violation fails it.
# One corner a session, as sign-off times them: with both loaded, the port delays' reference register is
# the one nearest the mean clock arrival over both, and the scan input of the worst setup path read 3.0 ps
# worse.
source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
source $::env(FLOW_ROOT)/top/corners.tcl

read_db $::env(INPUT_DB)
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]
set corner $::env(CORNER)
read_top_libraries [list $corner]
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The new cells, from the edit stage's report
set new_pins {}
set file [open $::env(CELL_REPORT)]
foreach line [split [read $file] \n] {
  set fields [split $line " "]
  if {[llength $fields] != 8 || ![string match *_ASAP7_75t_* [lindex $fields 1]]} continue
  set inst [$block findInst [lindex $fields 0]]
  if {$inst eq "NULL"} { error "new cell [lindex $fields 0] is missing" }
  foreach iterm [$inst getITerms] {
    # Clock pins stay out: report_checks crashed (signal 11) with them among its -through pins
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    # A database name escapes its brackets, so it serves as the timer's pattern for the name without them
    lappend new_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
close $file
if {![llength $new_pins]} { error "no new cell in $::env(CELL_REPORT)" }

set mode [file rootname [file tail $::env(SDC_FILE)]]
set failed 0
set out [open $::env(TIMING_REPORT) a]
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  # Each search frees the path ends of the one before, so each is read at once
  foreach kind {all "new cells"} {
    set through [expr {$kind eq "all" ? {} : [list -through $new_pins]}]
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$through]
    if {![llength $paths]} {
      set line [format "%s %s %s %s: no path" $mode $corner $check $kind]
    } else {
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set line [format "%s %s %s %s: %.1f ps at %s" $mode $corner $check $kind $slack [get_full_name [get_property $path endpoint]]]
      if {$slack < 0} { set failed 1 }
    }
    puts $out $line
    puts $line
  }
}
close $out
report_checks -path_delay max -through $new_pins -format full_clock_expanded -group_path_count 3
report_checks -path_delay min -through $new_pins -format full_clock_expanded -group_path_count 3
report_check_types -max_slew -max_capacitance -violators
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set line [format "%s %s slew violations %d, capacitance violations %d" $mode $corner $slews $caps]
set out [open $::env(TIMING_REPORT) a]
puts $out $line
close $out
puts $line
if {$failed || $slews || $caps} { error "negative slack or a slew or capacitance violation in $mode at $corner" }
