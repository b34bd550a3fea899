set failures {}

proc fail {message} {
  lappend ::failures $message
}

# The report holds what was read and every failure, and is written whatever the verdict
proc finish {} {
  global out failures output
  if {[llength $failures]} {
    lappend out "" {*}[lmap failure $failures { string cat "FAIL  " $failure }] \
      "port budget check: [llength $failures] [expr {[llength $failures] == 1 ? "failure" : "failures"}]"
  } else {
    lappend out "" "port budget check: pass"
  }
  puts [join $out "\n"]
  if {[catch {
    set file [open $output w]
    puts $file [join $out "\n"]
    close $file
  } message]} {
    puts "FAIL  report not written: $message"
    exit 1
  }
  exit [expr {[llength $failures] ? 1 : 0}]
}

proc read_text {path} {
  if {[catch {open $path} file]} {
    fail "cannot read $path"
    finish
  }
  set text [read $file]
  close $file
  return $text
}

set out {}
if {[llength $argv] != 4} {
  set output /dev/null
  fail "give the boundary files at SS and FF of the functional mode, the partition's sign-off file and the report"
  finish
}
lassign $argv max_file min_file toml_file output
set out [list "Port budgets of the partition copies, from the flat timing runs of the functional mode" \
  "Maximum side from $max_file, minimum side from $min_file" \
  "Budgets from $toml_file, counted from each copy's mean clock arrival at its flip-flops, times in ps"]

# PORT GROUPS
set groups {
  "sample inputs"  {in_i in_q in_valid in_page}
  "sample outputs" {out_i out_q out_valid}
  "reset"          {rst_n}
  "channel enable" {chan_enable}
  "channel number" {chan_id}
  "scan enable"    {scan_enable}
  "dropped write"  {write_dropped}
  "scan inputs"    {scan_in}
  "scan outputs"   {scan_out}
  "link inputs"    {link_in}
  "link outputs"   {link_out}
}
set clock_ports {clk}
set copies [lmap n {0 1 2 3 4 5 6 7} { string cat u_channel $n }]

proc group_of {port} {
  regsub {\[\d+\]$} $port {} bus
  dict for {group buses} $::groups {
    if {$bus in $buses} { return $group }
  }
  return ""
}

# BUDGETS
# The functional-mode entries of the partition's sign-off file
set text [read_text $toml_file]
set entries {}
foreach block [split [regsub -all -line {^(\[.*)$} $text "\x01\\1"] "\x01"] {
  if {![string match {\[\[timing.port\]\]*} $block]} continue
  if {![regexp -line {^name = "([^"]+)"} $block -> pattern] ||
      ![regexp -line {^modes = \[(.*)\]} $block -> modes] ||
      ![regexp -line {^input_ns = \[\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $block -> input_min input_max] ||
      ![regexp -line {^output_ns = \[\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $block -> output_min output_max]} {
    fail "$toml_file: a \[\[timing.port\]\] entry without name, modes, input_ns and output_ns"
    finish
  }
  if {"\"func\"" ni [split [string map {" " ""} $modes] ","]} continue
  lappend entries [list $pattern [dict create \
    input [list [expr {1000.0 * $input_min}] [expr {1000.0 * $input_max}]] \
    output [list [expr {1000.0 * $output_min}] [expr {1000.0 * $output_max}]]]]
}
if {![llength $entries]} {
  fail "$toml_file has no functional-mode port budget"
  finish
}

# Every entry that matches binds the partition's constraints, whose maximum delay is at least that of each and
# whose minimum delay is at most that of each. The top may therefore use the largest maximum and the smallest
# minimum of the entries that match.
proc budget_of {port direction} {
  regsub {\[\d+\]$} $port {} bus
  set budget {}
  foreach entry $::entries {
    lassign $entry pattern values
    if {![string match $pattern $bus]} continue
    lassign [dict get $values $direction] minimum maximum
    if {![llength $budget]} {
      set budget [list $maximum $minimum]
    } else {
      set budget [list [expr {max([lindex $budget 0], $maximum)}] [expr {min([lindex $budget 1], $minimum)}]]
    }
  }
  return $budget
}

# BOUNDARY TIMES
# One file a side, each from its own corner: {copy mean} and {copy {port {direction part pin}}}
proc read_boundary {path corner delay} {
  set text [read_text $path]
  if {![regexp -line "^# flat timing, func mode, $corner corner, $delay delays, times in ps$" $text]} {
    fail "$path is not the $delay delays of the functional mode at $corner (its first line: [lindex [split $text "\n"] 0])"
  }
  set means {}
  set ports {}
  set number 0
  foreach line [split $text "\n"] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^mean (\S+) (-?[0-9]+\.[0-9]+) (\d+)$} $line -> copy mean count]} {
      dict set means $copy $mean
    } elseif {[regexp {^port (\S+) (\S+) (input|output) (- -|-?[0-9]+\.[0-9]+ \S+)$} $line -> copy port direction time]} {
      dict set ports $copy $port [list $direction {*}$time]
    } else {
      fail "$path line $number not read: $line"
    }
  }
  foreach copy $::copies {
    if {![dict exists $means $copy]} { fail "$path gives no mean clock arrival for $copy" }
    if {![dict exists $ports $copy]} { fail "$path gives no port of $copy" }
  }
  foreach copy [dict keys [dict merge $means $ports]] {
    if {$copy ni $::copies} { fail "$path names $copy, which is no partition copy" }
  }
  return [list $means $ports]
}
lassign [read_boundary $max_file SS max] max_means max_ports
lassign [read_boundary $min_file FF min] min_means min_ports

# Every copy in both files has the ports of the first copy at SS, so that a file cut short shows
set reference ""
foreach copy $copies {
  if {![dict exists $max_ports $copy]} continue
  set reference $copy
  set master [lsort [dict keys [dict get $max_ports $copy]]]
  break
}
foreach copy $copies {
  foreach {path ports} [list $max_file $max_ports $min_file $min_ports] {
    if {$reference eq "" || ![dict exists $ports $copy]} continue
    set names [lsort [dict keys [dict get $ports $copy]]]
    set missing {}
    set extra {}
    foreach name $master { if {$name ni $names} { lappend missing $name } }
    foreach name $names { if {$name ni $master} { lappend extra $name } }
    if {[llength $missing]} {
      fail "$path: $copy lacks [llength $missing] ports that $reference has at SS, [join [lrange $missing 0 3] {, }]"
    }
    if {[llength $extra]} {
      fail "$path: $copy has [llength $extra] ports that $reference lacks at SS, [join [lrange $extra 0 3] {, }]"
    }
  }
}

# TABLE
# Each pin is held to its own budget, and a row gives the pin with the least left on each side. The minimum side
# gives, for an input, its earliest arrival less the mean, and for an output, how long before the mean the top
# lets it change. Both are compared with the budget as minimum delays are, and must be at least the budget. The
# maximum side gives the top's part, which must be at most the budget.
lappend out "" [format "%-11s %10s %10s" copy mean_SS_ps mean_FF_ps]
foreach copy $copies {
  set means [lmap table [list $max_means $min_means] {
    expr {[dict exists $table $copy] ? [dict get $table $copy] : "-"}
  }]
  lappend out [format "%-11s %10s %10s" $copy {*}$means]
}
set row_format "%-11s %-15s %4s  %9s %10s %8s %8s  %-15s  %9s %10s %8s %8s  %-15s  %s"
lappend out "" [string trimright [format $row_format copy group pins \
  max_timed max_budget max_used max_left max_worst_pin min_timed min_budget min_used min_left min_worst_pin ""]]
set rows 0
set over 0
foreach copy $copies {
  if {![dict exists $max_ports $copy] || ![dict exists $min_ports $copy]} continue
  array unset pins
  array unset timed
  array unset worst
  dict for {port fields} [dict get $max_ports $copy] {
    if {$port in $clock_ports} continue
    set group [group_of $port]
    if {$group eq ""} {
      fail "$copy/$port is in no port group"
      continue
    }
    lassign $fields direction max_part
    set budget [budget_of $port $direction]
    if {![llength $budget]} {
      fail "$toml_file gives no functional-mode budget for $port"
      continue
    }
    incr pins($group)
    set min_part -
    if {[dict exists $min_ports $copy $port]} {
      lassign [dict get $min_ports $copy $port] min_direction min_part
      if {$min_direction ne $direction} { fail "$copy/$port is an $direction at SS and an $min_direction at FF" }
    }
    if {$min_part ne "-" && $direction eq "output"} { set min_part [expr {-$min_part}] }
    foreach side {max min} part [list $max_part $min_part] limit $budget {
      incr timed($group,$side) 0
      if {$part eq "-"} continue
      incr timed($group,$side)
      set left [expr {$side eq "max" ? $limit - $part : $part - $limit}]
      if {![info exists worst($group,$side)] || $left < [lindex $worst($group,$side) 0]} {
        set worst($group,$side) [list $left $limit $part $port]
      }
    }
  }
  foreach group [dict keys $groups] {
    if {![info exists pins($group)]} {
      fail "$copy has no port of group $group"
      continue
    }
    set row [list $copy $group $pins($group)]
    set verdict {}
    foreach side {max min} {
      if {![info exists worst($group,$side)]} {
        lappend row $timed($group,$side) - - - "no timed path"
        continue
      }
      lassign $worst($group,$side) left limit part port
      lappend row $timed($group,$side) [format %.1f $limit] [format %.1f $part] [format %.1f $left] $port
      if {$left < 0} {
        lappend verdict $side
        fail [format "%s %s: %s delay %.1f ps at %s, %s its budget of %.1f" $copy $group \
          [expr {$side eq "max" ? "maximum" : "minimum"}] $part $port [expr {$side eq "max" ? "over" : "under"}] $limit]
      }
    }
    incr rows
    if {[llength $verdict]} { incr over }
    lappend row [expr {[llength $verdict] ? "OVER [join $verdict " "]" : ""}]
    lappend out [string trimright [format $row_format {*}$row]]
  }
}
lappend out "" "$over of $rows copy and group rows over budget"
finish
