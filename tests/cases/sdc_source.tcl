# Bad hand-off SDC: a script sourced again under the generated-file note, as in the flow's own constraints
lassign $argv input output script

set file [open $input]
set lines [split [read -nonewline $file] "\n"]
close $file
if {![string match "# Generated *" [lindex $lines 0]]} { error "$input does not begin with its generated-file note" }

set file [open $output w]
puts $file [join [linsert $lines 1 "source $script"] "\n"]
close $file
