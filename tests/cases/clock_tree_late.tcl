# Bad top netlist: one partition copy's clock pin fed through a chain of buffers, with the top's parasitics to match
set copy $::env(LATE_COPY)
set buffers $::env(LATE_BUFFERS)
set buffer_cell BUFx4_ASAP7_75t_R

proc slurp {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc spill {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# NETLIST
set netlist [slurp $::env(TOP_NETLIST)]
set start [string first "dpd_channel $copy (" $netlist]
if {$start < 0} { error "no instance $copy in $::env(TOP_NETLIST)" }
set end [string first ");" $netlist $start]
set instance [string range $netlist $start $end]
if {![regexp {\.clk\(([^()]*)\)} $instance -> clock_net]} { error "$copy has no clk connection" }
set clock_net [string trim $clock_net]

set chain {}
set previous $clock_net
for {set index 1} {$index <= $buffers} {incr index} {
  append chain "  wire late_clock_$index;\n"
  append chain "  $buffer_cell late_buffer_$index (.A($previous ), .Y(late_clock_$index));\n"
  set previous late_clock_$index
}
regsub {\.clk\([^()]*\)} $instance ".clk($previous)" instance
set netlist [string replace $netlist $start $end $instance]
set netlist "[string range $netlist 0 [expr {$start - 1}]]$chain [string range $netlist $start end]"
spill $::env(OUTPUT_NETLIST) $netlist
puts "$copy clock pin behind $buffers x $buffer_cell on $clock_net: $::env(OUTPUT_NETLIST)"

# PARASITICS
# The first buffer takes the copy's place on the extracted clock net, and each new net is a short lumped wire
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  set spef [slurp $::env(TOP_SPEF)]
  # A routed SPEF names the copy through its name map
  set pin "$copy:clk"
  if {[regexp -line "^\\*(\\d+) [string map {[ \\[ ] \\]} $copy]\$" $spef -> index]} { set pin "*$index:clk" }
  if {[string first "*I $pin I" $spef] < 0} { error "$pin is not in $::env(TOP_SPEF)" }
  regsub -all "\\*I [string map {* \\*} $pin] I \\*D \\S+" $spef "*I late_buffer_1:A I *D $buffer_cell" spef
  set spef [string map [list "$pin " "late_buffer_1:A " "$pin\n" "late_buffer_1:A\n"] $spef]
  set units [regexp -inline {\*C_UNIT \S+ \S+} $spef]
  set farads [expr {[lindex $units 0 2] eq "PF" ? 0.001 : 1.0}]
  for {set index 1} {$index <= $buffers} {incr index} {
    set load [expr {$index < $buffers ? "late_buffer_[expr {$index + 1}]:A I *D $buffer_cell" : "$pin I *D dpd_channel"}]
    set sink [lindex $load 0]
    append spef "\n*D_NET late_clock_$index [expr {1.0 * $farads}]\n*CONN\n"
    append spef "*I late_buffer_$index:Y O *D $buffer_cell\n*I $load\n*CAP\n"
    append spef "1 late_buffer_$index:Y [expr {0.5 * $farads}]\n2 $sink [expr {0.5 * $farads}]\n"
    append spef "*RES\n1 late_buffer_$index:Y $sink 0.01\n*END\n"
  }
  spill $::env(OUTPUT_SPEF) $spef
  puts "top parasitics with the chain: $::env(OUTPUT_SPEF)"
}
