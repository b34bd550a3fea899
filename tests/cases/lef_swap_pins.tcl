# Bad abstract: two pins of a LEF macro trade names, so their shapes trade places
lassign $argv input output first second

set file [open $input]
set lines [split [read $file] "\n"]
close $file

set swapped 0
set out {}
foreach line $lines {
  if {[regexp {^(\s*(?:PIN|END) )(\S+)$} $line -> keyword name] && $name in [list $first $second]} {
    set line $keyword[expr {$name eq $first ? $second : $first}]
    incr swapped
  }
  lappend out $line
}
if {$swapped != 4} { error "found $swapped PIN and END lines of $first and $second in $input, not 4" }

set file [open $output w]
puts -nonewline $file [join $out "\n"]
close $file
