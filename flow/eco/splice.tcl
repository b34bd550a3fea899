# Adds the changed nets' wiring, routed by route_changed.tcl in a scratch session, to the ECO database.
# The wiring is read from the scratch DEF and written again as the DEF reader does: a path for each layer
# run, its points and vias, and the router's patches.
source $::env(FLOW_ROOT)/common/platform.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed {}
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] \n] { dict set changed $name 1 }
close $file

# NETS SECTION OF THE SCRATCH DEF
set file [open $::env(WIRE_FILE)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} { error "$::env(WIRE_FILE) has no NETS section" }
set statements [split [string range $text $start $end] ";"]
unset text

proc wire_error {net message} { error "net [$net getName]: $message" }

proc add_wiring {net tokens} {
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set index 0
  set x 0
  set y 0
  set count [llength $tokens]
  while {$index < $count} {
    set token [lindex $tokens $index]
    incr index
    switch -- $token {
      NEW - ROUTED {}
      ( {
        set values {}
        while {[set token [lindex $tokens $index]] ne ")"} {
          lappend values $token
          incr index
          if {$index >= $count} { wire_error $net "unclosed point" }
        }
        incr index
        if {[llength $values] ni {2 3}} { wire_error $net "unreadable point ($values)" }
        lassign $values new_x new_y extension
        if {$new_x ne "*"} { set x $new_x }
        if {$new_y ne "*"} { set y $new_y }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      RECT {
        set values [lrange $tokens $index [expr {$index + 5}]]
        if {[lindex $values 0] ne "(" || [lindex $values 5] ne ")"} { wire_error $net "unreadable patch" }
        $encoder addRect {*}[lrange $values 1 4]
        incr index 6
      }
      default {
        set layer [$tech findLayer $token]
        set via [$tech findVia $token]
        if {$layer ne "NULL" && [lindex $tokens [expr {$index - 2}]] in {NEW ROUTED}} {
          $encoder newPath $layer ROUTED
        } elseif {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          wire_error $net "unknown routing token $token"
        }
      }
    }
  }
  $encoder end
}

# SPLICE
set spliced 0
foreach statement $statements {
  set tokens [regexp -all -inline {\S+} $statement]
  if {[lindex $tokens 0] ne "-"} continue
  set name [lindex $tokens 1]
  if {![dict exists $changed $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the ECO database" }
  if {[$net getWire] ne "NULL"} { error "net $name already has wires" }
  if {[$net getNonDefaultRule] ne "NULL"} { error "net $name has a non-default rule, which the splice does not write" }
  set first [lsearch -exact $tokens ROUTED]
  if {$first < 0} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { error "net $name has no route in the scratch DEF" }
    dict unset changed $name
    continue
  }
  # The routing runs to the next net option
  set last [expr {[llength $tokens] - 1}]
  for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
    if {[lindex $tokens $index] eq "+"} { set last [expr {$index - 1}]; break }
  }
  add_wiring $net [lrange $tokens $first $last]
  dict unset changed $name
  incr spliced
}
if {[dict size $changed]} { error "no wiring found for [dict size $changed] changed nets, first [lindex [dict keys $changed] 0]" }
puts "Wires added to $spliced changed nets"
write_db $::env(OUTPUT_DB)
