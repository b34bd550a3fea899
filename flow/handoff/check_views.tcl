source $::env(FLOW_ROOT)/common/platform.tcl
set top $::env(TOP_CELL)

# LEF
read_lef $tech_lef
set pins {}
foreach lef $::env(LEF_FILES) {
  set cell [file rootname [file tail $lef]]
  read_lef $lef
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "FAIL  $lef holds no macro $cell" }
  foreach mterm [$master getMTerms] { dict set pins $cell [$mterm getName] [$mterm getSigType] }
  puts "ok    $lef: $cell, [dict size [dict get $pins $cell]] pins"
}
if {![dict exists $pins $top]} { error "FAIL  no LEF of $top among $::env(LEF_FILES)" }

# SUPPLY PINS
set master [[ord::get_db] findMaster $top]
foreach {net type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} { error "FAIL  $top has no $type pin $net" }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] { dict incr layers [[$shape getTechLayer] getName] }
  }
  if {[dict keys $layers] ne "M9"} { error "FAIL  $top pin $net has shapes on [dict keys $layers], not on M9 only" }
  puts "ok    $top $net: [dict get $layers M9] $type shapes on M9"
}

# SOUTH PIN ORDER
set south {}
foreach mterm [$master getMTerms] {
  set box [$mterm getBBox]
  if {[$box yMin] == 0} { lappend south [list [expr {[$box xMin] + [$box xMax]}] [$mterm getName]] }
}
set placed [lmap pin [lsort -integer -index 0 $south] { lindex $pin 1 }]
set file [open $::env(SOUTH_ORDER)]
set order {}
foreach line [split [read $file] "\n"] {
  if {[string trim $line] ne ""} { lappend order [string trim $line] }
}
close $file
for {set i 0} {$i < max([llength $order], [llength $placed])} {incr i} {
  if {[lindex $order $i] ne [lindex $placed $i]} {
    error "FAIL  $top LEF south pin $i is [lindex $placed $i], the held order has [lindex $order $i]"
  }
}
puts "ok    $top LEF: [llength $placed] south pins in the held order"

# LIBERTY
# A library named CELL_CORNER, holding CELL with every signal pin of its LEF and timing arcs
foreach lib $::env(LIB_FILES) {
  set name [file rootname [file tail $lib]]
  if {![regexp {^(.+)_(SS|TT|FF)$} $name -> cell corner]} { error "FAIL  $lib is not named CELL_CORNER.lib" }
  if {![dict exists $pins $cell]} { error "FAIL  $lib: no LEF of $cell was read" }
  read_liberty $lib
  set lib_cell [get_lib_cells -quiet $name/$cell]
  if {$lib_cell eq ""} { error "FAIL  $lib holds no cell $cell in a library $name" }
  set missing {}
  dict for {pin type} [dict get $pins $cell] {
    if {$type in {POWER GROUND}} continue
    if {[get_lib_pins -quiet $name/$cell/$pin] eq ""} { lappend missing $pin }
  }
  if {[llength $missing]} { error "FAIL  $lib lacks [llength $missing] pins of the LEF: [lrange $missing 0 4]" }
  set arcs [llength [concat {*}[get_timing_edges -of_objects $lib_cell]]]
  if {!$arcs} { error "FAIL  $lib: $cell has no timing arc" }
  puts "ok    $lib: $cell with every LEF signal pin, $arcs timing arc sets"
}
puts "HAND-OFF VIEWS READ BACK"
