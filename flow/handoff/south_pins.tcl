source $::env(FLOW_ROOT)/common/platform.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# SOUTH EDGE
set south {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} continue
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { dict set layers [[$shape getTechLayer] getName] 1 }
  }
  if {[dict size $layers] != 1} { error "[$bterm getName] has shapes on [dict size $layers] layers" }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  lappend south [list $x [$bterm getName] [string tolower [$bterm getIoType]] [dict keys $layers]]
}
set south [lsort -real -index 0 $south]

set lines [list [format "%-4s %-20s %-7s %10s  %s" index pin dir x_um layer]]
set index 0
foreach pin $south {
  lassign $pin x name direction layer
  lappend lines [format "%-4d %-20s %-7s %10.3f  %s" $index $name $direction [um $x] $layer]
  incr index
}

# HELD ORDER
set file [open $::env(FLOW_ROOT)/top/south_pins.txt]
set order {}
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} { lappend order [string trim $line] }
}
close $file
set placed [lmap pin $south { lindex $pin 1 }]
set first ""
for {set i 0} {$i < max([llength $order], [llength $placed])} {incr i} {
  if {[lindex $order $i] ne [lindex $placed $i]} {
    set first "position $i holds [lindex $placed $i], the held order has [lindex $order $i]"
    break
  }
}

set file [open $::env(OUTPUT) w]
puts $file [join $lines "\n"]
close $file
if {$first ne ""} { error "FAIL  south edge of [$block getName] differs from the held order at $first" }
puts "ok    [llength $placed] south-edge pins of [$block getName] in the held order, west to east: $::env(OUTPUT)"
