# Routes the ECO's changed nets around the held wiring of every other net, in a scratch session read from
# the DEF. A detailed route on the routed database itself took the whole top again from its guides (117,123
# violations at 20% of the first pass in top-probe-5), so every net that keeps its wires becomes a special
# net here, with its exact shapes as special wires, and the router sees it only as an obstacle. The changed
# nets' new wiring goes to WIRE_FILE (DEF), which splice.tcl adds to the ECO database.
source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] { read_lef $lef }
read_def $::env(INPUT_DEF)
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]

set changed {}
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] \n] { dict set changed $name 1 }
close $file
if {![dict size $changed]} { error "no changed net in $::env(CHANGED_NETS)" }

# HELD NETS
# Each shape of a held net's wire becomes a special box: a via at its origin, a wire or patch as its
# rectangle. The wire goes, and the net turns special, so the router leaves it alone. The boxes are of
# shape type COREWIRE: the router reads a special box of type NONE as a path whose ends extend by half its
# width past the rectangle, so that it saw each held line end 9 nm (M2) beyond where it is, kept its own
# line ends clear of those phantom ends, and left the corner-spacing and end-of-line faults against the
# real ones that sign-off's routing check found on release 1.1's top. Any other type is read as the
# rectangle itself; COREWIRE is one that the global router and the pin access treat like any other.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set origin [$via getBBox]
          odb::dbSBox_create $swire $via \
            [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] COREWIRE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

set held 0
set found 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} { error "changed net [$net getName] still has wires" }
    incr found
    continue
  }
  hold_net $net
  incr held
}
if {$found != [dict size $changed]} {
  error "[expr {[dict size $changed] - $found}] changed nets are missing from the DEF"
}
puts "Held nets: $held; nets to route: $found"

# FAULT WINDOWS
# The router here sees no fault where the spliced layout's rule check found one on a routed net, so a round
# alone routes those nets the same way again: on the top with landings every 10.8 um, a clock leaf net kept a
# 116-nm M5 stub between two via landings, an end-of-line fault of its own, through the last five of eight
# rounds. Each window of an earlier round on M4 or above becomes an obstruction on its layer here, and on M3
# the tight box of a net's fault with itself. M3 windows between nets stay open for pin access: one beside a
# cell, 1 um wide, left the router 7 faults on M2 there.
set tech [[ord::get_db] getTech]
set obstructions 0
if {[file exists $::env(FAULT_WINDOWS)]} {
  set file [open $::env(FAULT_WINDOWS)]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    lassign $line layer x0 y0 x1 y1 kind
    if {$layer in {M1 M2} || ($layer eq "M3" && $kind ne "own")} continue
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    incr obstructions
  }
  close $file
}
puts "Obstructions at earlier fault windows: $obstructions"

# ROUTE
set_routing_layers -signal $signal_layers -clock $htree_layers
global_route -congestion_report_file $report_dir/eco_route_congestion.rpt -verbose
detailed_route -droute_end_iter $route_iterations -output_drc $report_dir/eco_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations"
if {$violations > 0} { error "the router left $violations violations ($report_dir/eco_route_drc.rpt)" }

# WIRES OUT
# The whole scratch layout as DEF; splice.tcl takes only the changed nets' wiring from it
write_def $::env(WIRE_FILE)
