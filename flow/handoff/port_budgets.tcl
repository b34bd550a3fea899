lassign $argv boundary_file toml_file output

# PORT GROUPS
set groups {
  "sample inputs"  {in_i in_q in_valid in_page}
  "sample outputs" {out_i out_q out_valid}
  "control"        {rst_n chan_enable chan_id scan_enable write_dropped}
  "scan"           {scan_in scan_out}
  "link in"        {link_in}
  "link out"       {link_out}
}
set clock_ports {clk}

proc group_of {port} {
  regsub {\[\d+\]$} $port {} bus
  dict for {group buses} $::groups {
    if {$bus in $buses} { return $group }
  }
  return ""
}

# BUDGETS
# The functional-mode entries of the partition's sign-off file
set file [open $toml_file]
set text [read $file]
close $file
set entries {}
set sections [split [regsub -all -line {^(\[.*)$} $text "\x01\\1"] "\x01"]
foreach block $sections {
  if {![string match {\[\[timing.port\]\]*} $block]} continue
  if {![regexp -line {^name = "([^"]+)"} $block -> pattern] ||
      ![regexp -line {^modes = \[(.*)\]} $block -> modes] ||
      ![regexp -line {^input_ns = \[\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $block -> - input_ns] ||
      ![regexp -line {^output_ns = \[\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $block -> - output_ns]} {
    error "$toml_file: a \[\[timing.port\]\] entry without name, modes, input_ns and output_ns"
  }
  if {"\"func\"" ni [split [string map {" " ""} $modes] ","]} continue
  lappend entries [list $pattern [expr {1000.0 * $input_ns}] [expr {1000.0 * $output_ns}]]
}
if {![llength $entries]} { error "$toml_file has no functional-mode port budget" }

# Every entry that matches binds, as in sign-off, where a later entry can only tighten the first: the budget
# is the largest delay that any of them gives the outside.
proc budget_of {port direction} {
  regsub {\[\d+\]$} $port {} bus
  set budget ""
  foreach entry $::entries {
    lassign $entry pattern input output
    if {![string match $pattern $bus]} continue
    set value [expr {$direction eq "input" ? $input : $output}]
    if {$budget eq "" || $value > $budget} { set budget $value }
  }
  if {$budget eq ""} { error "no budget in $::toml_file for $port" }
  return $budget
}

# BOUNDARY TIMES
set file [open $boundary_file]
set lines [split [read $file] "\n"]
close $file
set heading ""
set means {}
set ports {}
foreach line $lines {
  if {$line eq ""} continue
  if {[string match "# flat timing*" $line]} { set heading [string range $line 2 end]; continue }
  if {[string index $line 0] eq "#"} continue
  if {[regexp {^mean (\S+) ([-0-9.]+) (\d+)$} $line -> copy mean count]} {
    dict set means $copy $mean
  } elseif {[regexp {^port (\S+) (\S+) (input|output) (-|[-0-9.]+) (\S+)$} $line -> copy port direction part pin]} {
    dict lappend ports $copy [list $port $direction $part $pin]
  } else {
    error "$boundary_file: line not read: $line"
  }
}
if {$heading eq "" || ![string match "*func mode, SS corner*" $heading]} { error "$boundary_file is not from the functional mode at SS" }
set copies [lsort -dictionary [dict keys $means]]
if {[llength $copies] != 8 || [lsort -dictionary [dict keys $ports]] ne $copies} {
  error "$boundary_file gives [llength $copies] copies with a mean arrival, not the eight with their ports"
}

# REPORT
set out [list "Port budgets of the partition copies, top's part from $heading" \
  "Budgets from $toml_file, counted from each copy's mean clock arrival at its flip-flops" ""]
lappend out [format "%-11s %8s  %-15s %5s %5s %9s %8s %8s  %s" copy mean_ps group pins timed budget_ps used_ps left_ps "worst pin"]
set over 0
foreach copy $copies {
  array unset budget
  array unset pins
  array unset timed
  array unset used
  array unset worst
  foreach entry [dict get $ports $copy] {
    lassign $entry port direction part pin
    if {$port in $clock_ports} continue
    set group [group_of $port]
    if {$group eq ""} { error "$copy/$port is in no port group" }
    set value [budget_of $port $direction]
    if {[info exists budget($group)] && $budget($group) != $value} {
      error "$group mixes budgets of $budget($group) and $value ps"
    }
    set budget($group) $value
    incr pins($group)
    incr timed($group) 0
    if {$part eq "-"} continue
    incr timed($group)
    if {![info exists used($group)] || $part > $used($group)} {
      set used($group) $part
      set worst($group) $port
    }
  }
  foreach group [dict keys $groups] {
    if {![info exists budget($group)]} { error "$copy has no port of group $group" }
    set mean [dict get $means $copy]
    if {![info exists used($group)]} {
      lappend out [format "%-11s %8.1f  %-15s %5d %5d %9.1f %8s %8s  %s" $copy $mean $group \
        $pins($group) 0 $budget($group) - - "no timed path in this mode"]
      continue
    }
    set left [expr {$budget($group) - $used($group)}]
    if {$left < 0} { incr over }
    lappend out [format "%-11s %8.1f  %-15s %5d %5d %9.1f %8.1f %8.1f  %s%s" $copy $mean $group \
      $pins($group) $timed($group) $budget($group) $used($group) $left $worst($group) [expr {$left < 0 ? "  OVER" : ""}]]
  }
}
lappend out "" "$over groups over budget"
set file [open $output w]
puts $file [join $out "\n"]
close $file
puts [join $out "\n"]
