source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/top/settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, and the grid check needs one
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# LANDINGS
# The partitions draw their supply pins on their M5 straps at the landing pitch. Find where the landings
# of each net fall within one pitch, counted from the core's lower edge, on every copy.
set core_y [um [[$block getCoreArea] yMin]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
foreach net_name {VDD VSS} {
  set phases {}
  set length 0.0
  foreach inst $partitions {
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL"} { error "[$inst getName] has no $net_name pin" }
    foreach geometry [$iterm getGeometries] {
      set box [lindex $geometry 1]
      set centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2 - $core_y}]
      set phase [format %.3f [expr {fmod($centre, $landing_pitch)}]]
      if {$phase ni $phases} { lappend phases $phase }
      set length [expr {max($length, [um [$box yMax]] - [um [$box yMin]])}]
    }
  }
  if {[llength $phases] != 1} { error "$net_name landings are not at one phase of the landing pitch: $phases" }
  set landing($net_name) [lindex $phases 0]
  set landing_length $length
}
puts "Landings at $landing(VDD) (VDD) and $landing(VSS) (VSS) um within each $landing_pitch um, $landing_length um long"

# M8 straps run in VDD and VSS pairs across every line of landings. Where both nets land at one height, VDD
# takes the lower part of the landing and VSS the upper part, two spacings apart. Each stays under 0.5 um
# wide, above which the M8 spacing table asks for 0.5 um beside a long strap.
set m8_spacing [um [[$tech findLayer M8] getSpacing]]
set gap [expr {fmod($landing(VSS) - $landing(VDD) + $landing_pitch, $landing_pitch)}]
if {$gap < $landing_length} {
  set m8_width [expr {min(0.48, 0.002 * floor(($landing_length - $gap - 2 * $m8_spacing) / 2 / 0.002))}]
  set m8_offset [expr {$landing(VDD) - $landing_length / 2}]
  set m8_spacing [expr {$gap + $landing_length - 2 * $m8_width}]
} else {
  set m8_width $mesh_width
  set m8_offset [expr {$landing(VDD) - $m8_width / 2}]
  set m8_spacing [expr {$gap - $m8_width}]
}
if {$m8_offset < 0} { set m8_offset [expr {$m8_offset + $landing_pitch}] }

# CORE GRID
# Rails on M1 and M2 in the strips and channels, fed by M5 straps there; M8 and M9 across the whole die.
# The M9 straps are the supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strip_strap_width -spacing [expr {$strip_strap_pitch / 2 - $strip_strap_width}] \
  -pitch $strip_strap_pitch -offset 1.0 -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $landing_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch_x / 2 - $mesh_width}] \
  -pitch $mesh_pitch_x -offset [expr {$mesh_pitch_x / 4}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# Via stacks from M8 down to each landing pin
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [[[lindex $partitions 0] getMaster] getName] \
  -halo [lrepeat 4 $partition_grid_halo]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.114

pdngen

# CHECKS
# Every supply pin is on its net, every landing has its via stack, and each net is one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
  }
}

foreach net_name {VDD VSS} {
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] eq "M5"} { lappend stacks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  set count 0
  foreach inst $partitions {
    foreach geometry [[$inst findITerm $net_name] getGeometries] {
      set pin [lindex $geometry 1]
      set landed 0
      foreach stack $stacks {
        lassign $stack x0 y0 x1 y1
        if {$x0 < [$pin xMax] && $x1 > [$pin xMin] && $y0 < [$pin yMax] && $y1 > [$pin yMin]} { set landed 1; break }
      }
      if {!$landed} { error [format "%s landing of %s at %.3f %.3f um has no via stack" $net_name [$inst getName] [um [$pin xMin]] [um [$pin yMin]]] }
      incr count
    }
  }
  puts "$net_name: $count landings, each with its via stack"
}

# check_power_grid stops the stage on a floating shape or an unconnected instance (PSM-0069)
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $::env(OUTPUT_DB)
