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
