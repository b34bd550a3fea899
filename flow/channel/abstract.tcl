source $::env(FLOW_ROOT)/common/platform.tcl

read_db $::env(INPUT_DB)
set view $::env(VIEW)
set output $::env(OUTPUT)

# LEF ABSTRACT
# -bloat_occupied_layers ends each layer's obstruction at the last shape, 0.247 um short of the north edge, where
# the north pins run on. In the top, whose rows abut, the router then ended wires on those pins in that strip,
# 60 nm from the obstruction: three M5 spacing violations that no pass mended (top-route-2). Each layer's
# obstruction is taken to the whole outline, as it already reaches the other three edges.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output
  set die [[ord::get_db_block] getDieArea]
  set width [format %.3f [um [$die dx]]]
  set height [format %.3f [um [$die dy]]]
  set file [open $output]
  set lines [split [read $file] "\n"]
  close $file
  set in_obs 0
  set widened 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
    if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      if {$x0 != 0 || $y0 != 0 || $x1 > $width || $y1 > $height} {
        error "obstruction $x0 $y0 $x1 $y1 does not start at the origin inside the $width x $height outline"
      }
      set line "${indent}RECT  0 0 $width $height ;"
      incr widened
    } elseif {$in_obs && [regexp {RECT|POLYGON} $line]} {
      error "obstruction line not read: $line"
    }
    lappend out $line
  }
  if {!$widened} { error "no obstruction in $output" }
  set file [open $output w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "Obstructions taken to the $width x $height outline: $widened layers"
  exit
}

# TIMING VIEW
# One corner in this session, or the fast view takes the slow clock-to-output. The port drivers stay out of
# the constraints, since write_timing_model would add the clock driver's delay to every arc.
read_libraries $view
set sdc_text {}
set file [open $::env(SDC_FILE)]
foreach line [split [read $file] "\n"] {
  if {![string match set_driving_cell* $line]} { lappend sdc_text $line }
}
close $file

# INPUT EDGES
# The model holds one setup value an input, taken at the input's edge, so a slower edge at a pin would go
# unseen at the top. The partition's own timing takes the port driver's edge (16 ps at SS). The views are
# written at the slowest edge that the top may deliver, and set it as each input's limit: the wires into the
# back row cross the front row with no room for a repeater (up to 169 ps at SS in top-route-9). The controls
# take the same edge, since at 60 ps the top's repair scattered buffers over the partitions for the back
# row's chan_enable, and global route read -402.6 ps (make-signoff-2). The clock and the scan enable get no
# limit.
set input_edges [dict create {in_* link_in[*] scan_in[*] chan_* rst_n} 150.0]   ;# ps
dict for {patterns edge} $input_edges {
  lappend sdc_text "set_input_transition -max $edge \[get_ports {$patterns}\]"
}
set view_sdc [file rootname $output].sdc
set file [open $view_sdc w]
puts $file [join $sdc_text "\n"]
close $file

# The clocks are propagated through the partition's own tree, so the arcs hold its insertion
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) $output

# INPUT BUDGETS
# The model's arcs give what the partition needs, which is less than its budgets leave it, so a top timed
# against the model could take more than its share. Each input's setup arc is raised to what the maximum input
# delay leaves, and its hold arc to the minimum input delay, both after the mean clock arrival at the
# registers and counted here from the clock pin, so that the top's repair and sign-off hold every copy to the
# budgets. The outputs keep their own delays: one table serves the late and the early arrival, and raising it
# would hide hold misses behind them.
set mean_arrival [mean_clock_arrival clk]
set period [get_property [get_clocks clk] period]
if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) } [join $sdc_text "\n"] -> setup_uncertainty]} {
  error "$::env(SDC_FILE) sets no setup uncertainty"
}
set input_floors {}
foreach line $sdc_text {
  if {![regexp {^set_input_delay \{\*\}\$\w+ -(min|max) ([-0-9.]+) (.+)$} $line -> side delay ports]} continue
  set floor [expr {$side eq "min" ? $mean_arrival + $delay : $period - $setup_uncertainty - $mean_arrival - $delay}]
  foreach port [uplevel #0 [list subst $ports]] {
    dict set input_floors [get_full_name $port] [dict get {min hold_rising max setup_rising} $side] $floor
  }
}
if {![dict size $input_floors]} { error "$::env(SDC_FILE) sets no input delay" }

# INPUT SLEW LIMIT
set file [open $output]
set lines [split [read $file] "\n"]
close $file
set out {}
set pin ""
set limited {}
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} continue
  if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    dict for {patterns edge} $input_edges {
      foreach pattern [string map {{[*]} *} $patterns] {
        if {[string match $pattern $pin]} {
          lappend out "${indent}max_transition : $edge;"
          dict incr limited $edge
        }
      }
    }
  }
  set pin ""
}
dict for {patterns edge} $input_edges {
  if {![dict exists $limited $edge]} { error "no input pin of $patterns found in $output" }
}

set lines $out
set out {}
set pin ""
set floors {}
set type ""
set raised {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
    set floors [expr {[dict exists $input_floors $pin] ? [dict get $input_floors $pin] : {}}]
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[dict exists $floors $type] && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]} {
    set floor [dict get $floors $type]
    set values [lmap value [split $values ","] { format %.5f [expr {max([string trim $value], $floor)}] }]
    set line "$head[join $values ,]$tail"
    dict set raised $pin $type 1
  }
  lappend out $line
}
dict for {port types} $input_floors {
  foreach type [dict keys $types] {
    if {![dict exists $raised $port $type]} { error "$output has no $type arc at $port for its budget" }
  }
}
set file [open $output w]
puts -nonewline $file [join $out "\n"]
close $file
puts "Slew limits on the inputs (ps, pins): $limited"
puts [format "Setup and hold arcs at %d inputs raised to their budgets, mean arrival %.1f ps after the clock pin" \
  [dict size $raised] $mean_arrival]
