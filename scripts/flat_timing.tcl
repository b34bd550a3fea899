# OpenSTA ends with status 0 after a Tcl error, so the script runs itself under catch and exits 1 on any error
if {![info exists ::guarded]} {
  set ::guarded 1
  if {[catch {source [info script]} message]} {
    puts "FAILED: $message"
    exit 1
  }
  exit 0
}

source $::env(FLOW_ROOT)/common/platform.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# LIBERTY
# One corner in a session. The register file has one typical view, used at every corner.
# A clock gate held open by scan_enable passes no rising edge in OpenSTA: its falling arc's condition disables the
# default arc. The gates' libraries are read from copies without that condition.
suppress_msg 1212
file mkdir $report_dir/liberty
foreach lib [concat [corner_libs $corner] $macro_libs] {
  set file [open $lib]
  set text [read $file]
  close $file
  if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    set lib $report_dir/liberty/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(CHANNEL_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design dpd_top]} { error "dpd_top does not link" }

# Only physical cells may lack a timing view
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  if {![string match TAPCELL_* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    dict incr unknown $master
  }
}
if {[dict size $unknown]} { error "cells without a timing view: $unknown" }

set copies [lsort -dictionary [lmap cell [get_cells -filter "is_hierarchical == 1" u_channel*] { get_full_name $cell }]]
if {[llength $copies] != 8} { error "expected eight partition copies, found [llength $copies]" }

# PARASITICS
# The top's file and one copy of the partition's for every instance, or none at all. They are read before the
# constraints, whose port budgets take the register at the mean clock arrival, and again after them (below).
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set channel_spef [expr {[info exists ::env(CHANNEL_SPEF)] ? $::env(CHANNEL_SPEF) : ""}]
if {($top_spef eq "") != ($channel_spef eq "")} { error "give parasitics for both levels or for neither" }
set parasitics [expr {$top_spef ne ""}]
proc read_parasitics {} {
  global top_spef channel_spef copies
  foreach spef $top_spef { read_spef $spef }
  foreach copy $copies { read_spef -path $copy $channel_spef }
}
# Every driver of a loaded net annotated in full: a net that enters a partition takes its wire inside from the
# partition's file, and is partly annotated when that is missing
proc check_annotation {} {
  report_parasitic_annotation
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing {}
  foreach line [split $annotation "\n"] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend missing [string trim $line]
    }
  }
  if {[llength $missing]} {
    puts $annotation
    error "[llength $missing] loaded nets without parasitics or with part of them, first [lindex $missing 0]"
  }
}
if {$parasitics} {
  read_parasitics
  set parasitics_note "parasitics: $top_spef, and $channel_spef for each partition copy"
} else {
  set parasitics_note "NO PARASITICS: wires count as zero, so every figure is optimistic"
  puts "*** $parasitics_note ***"
}

# CONSTRAINTS
# A netlist with no clock tree yet is timed with ideal clocks
set clock_tree_built [expr {!([info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS))}]
set clock_note [expr {$clock_tree_built ? "propagated clocks" : "IDEAL CLOCKS: no clock tree in these netlists"}]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "$::env(FLOW_ROOT)/constraints"}]
set sdc_file $sdc_dir/dpd_top.$mode.sdc
read_sdc $sdc_file
if {$clock_tree_built} { set_propagated_clock [all_clocks] }

# The boundary report below takes its uncertainties from the base file, so another file must keep them
proc uncertainties {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [regexp -all -inline -line {^set_clock_uncertainty .*$} $text]
}
set base_sdc $::env(FLOW_ROOT)/constraints/dpd_top.$mode.sdc
if {[uncertainties $sdc_file] ne [uncertainties $base_sdc]} {
  error "$sdc_file sets other clock uncertainties than $base_sdc"
}

# The register files sit only in the partitions, so the top's constraints leave out their derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# The timer keeps each net's reduced model from before the SDC, which the port loads then miss. The partitions'
# files are read again after the top's: read alone, the top's file left 1,203 drivers whose nets enter a
# partition without their wire inside it (the annotation was checked before this read until flat-timing-3).
if {$parasitics} {
  read_parasitics
  check_annotation
}

if {[info exists ::flat_load_only]} return

# PATH CLASSES
set top_cells [get_cells -filter "is_hierarchical == 0" *]
set partition_cells [get_cells u_channel*/*]
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
set classes {}
# The link runs through the copies in floorplan order
set chain {0 1 3 2 4 5 7 6}
foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
  dict set classes "link hop $from to $to" [list -from [get_cells u_channel$from/*] -to [get_cells u_channel$to/*]]
}
dict set classes "station to partition" [list -from $top_cells -to $partition_cells]
dict set classes "partition to station" [list -from $partition_cells -to $top_cells]
dict set classes "macro inputs" [list -to $macros]
foreach copy $copies {
  dict set classes "inside $copy" \
    [list -from [get_cells $copy/*] -to [get_cells -filter "ref_name != fakeregfile_64x64" $copy/*]]
}
dict set classes "inside the top" [list -from $top_cells -to $top_cells]
dict set classes "top inputs" [list -from [all_inputs]]
dict set classes "top outputs" [list -to [all_outputs]]

# The worst path end of a class, as {slack endpoint}, or {} where it has no path
proc worst {delay selection} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $found
}

# REPORTS
# Setup at the slow corner only; hold at every corner
set sides [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
set title "Flat timing, $mode mode, $corner corner"
set summary [list $title "netlists: $::env(CHANNEL_NETLIST) (8 copies), $::env(TOP_NETLIST)" $parasitics_note \
  "constraints: $sdc_file" $clock_note ""]
lappend summary [format "%-28s %12s %12s  %s" class setup_ps hold_ps "worst endpoints"]
set misses {}
set worst_hop {}
dict for {class selection} $classes {
  set row [list $class]
  set ends {}
  foreach side {setup hold} {
    if {![dict exists $sides $side]} {
      lappend row -
      continue
    }
    set delay [dict get $sides $side]
    set found [worst $delay $selection]
    if {$found eq ""} {
      lappend row "no path"
      continue
    }
    lassign $found slack endpoint
    lappend row [format %.1f $slack]
    lappend ends "$side $endpoint"
    if {$side eq "hold" && [string match "link hop*" $class] && ($worst_hop eq "" || $slack < [lindex $worst_hop 0])} {
      set worst_hop [list $slack $selection]
    }
    if {$slack < 0} { lappend misses "$side $class [format %.1f $slack] ps at $endpoint" }
    set name [string map {" " _} $class]
    report_checks -path_delay $delay {*}$selection -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $report_dir/${side}_$name.rpt
  }
  lappend summary [format "%-28s %12s %12s  %s" {*}$row [join $ends "; "]]
}

# Endpoints that no clock or constraint reaches
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set unchecked [sta::redirect_string_end]
set file [open $report_dir/check_setup.txt w]
puts $file $unchecked
close $file
set count [llength [lsearch -all -regexp [split $unchecked "\n"] {^\s+\S}]]

lappend summary ""
lappend summary "$count unclocked or unconstrained pins (check_setup.txt)"
foreach {side delay} $sides {
  set slack [sta::worst_slack_cmd $delay]
  set count [sta::endpoint_violation_count $delay]
  lappend summary [format "worst %s %.1f ps, %d failing endpoints" $side [sta::time_sta_ui $slack] $count]
}
foreach miss $misses { lappend summary "MISS $miss" }
set file [open $report_dir/summary.txt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]

# EXCERPT
# The summary, the worst path of each side and the worst link hop's hold path
set file [open $report_dir/excerpt.txt w]
puts $file [join $summary "\n"]
close $file
foreach {side delay} $sides {
  report_checks -path_delay $delay -format full_clock -digits 1 >> $report_dir/excerpt.txt
}
if {$worst_hop ne ""} {
  report_checks -path_delay min {*}[lindex $worst_hop 1] -format full_clock -digits 1 >> $report_dir/excerpt.txt
}

# PARTITION BOUNDARY
# Times at every copy's ports, for the port budget check
if {$mode eq "func" && $clock_tree_built} { source $::env(FLOW_ROOT)/handoff/boundary.tcl }

if {[llength $misses] && [info exists ::env(SLACK_FAILS)] && $::env(SLACK_FAILS)} {
  error "[llength $misses] path classes with negative slack"
}
puts "FLAT TIMING $mode $corner done"
