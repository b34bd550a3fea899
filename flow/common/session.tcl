# OPENROAD SESSION
# A stage reads its database first, then the Liberty of the corners that it times
proc read_libraries {corners} {
  global macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty -corner $corner $lib }
  }
}

proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # Clock nets run on M4 and M5, not at the platform's 51 ohm/um average
  set_wire_rc -clock -layer M5
}

proc make_platform_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}

# DATABASE
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Port bits in bus order, bit 0 first
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> - index]} {
      lappend bits [list [expr {$index eq "" ? 0 : $index}] $name]
    }
  }
  if {![llength $bits]} { error "no port matches $pattern" }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# An SDC command that matches nothing stops the stage, where OpenSTA would only warn
proc read_constraints {sdc} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    utl::report "Constraint error: $message"
    error $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} { error "$sdc: $message" }
}

# SCAN ENABLE IN THE FLOW
# Sign-off's modes hold scan_enable by case analysis (0 in the functional SDC, 1 in shift). Under it the
# resizer takes the net for a constant: buffer_ports skips the port and repair_design never buffers it, which
# left 5,507 scan enables of a partition on one driver (partition-route-3). The flow therefore reads the
# functional SDC and then frees the enable, so that the net is buffered and hold repair sees the shift paths.
# Its paths carry no budget: the enable changes only between shift and capture, under the tester's control.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_enable]
}

# Supply pins of cells that the flow holds with dont_touch, which global_connect passes over
proc connect_held_supplies {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
      set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      # odb refuses to connect a pin of a dont_touch cell (ODB-0370), so the hold is lifted around it
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch 1
      incr count
    }
  }
  return $count
}

# Every supply pin is on a net of its type
proc check_supplies {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} { lappend missing [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  if {[llength $missing]} { error "[llength $missing] supply pins on no supply net: [lrange $missing 0 9]" }
}
