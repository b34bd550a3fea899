source $::env(FLOW_ROOT)/common/platform.tcl
source $::env(FLOW_ROOT)/channel/settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 alternating VDD and VSS at strap_pitch with a VDD strap on the centre line,
# so that a mirrored copy has the same strap of the same net at every place.
set core_width [um [[$block getCoreArea] dx]]
set die_height [um [[$block getDieArea] dy]]
set centre [expr {$core_width / 2}]
set steps [expr {int(floor(($centre - $strap_width / 2) / $strap_pitch))}]
set strap_offset [expr {$centre - $steps * $strap_pitch}]
set first_net [expr {$steps % 2 ? "GROUND" : "POWER"}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing [expr {$strap_pitch - $strap_width}] \
  -pitch [expr {2 * $strap_pitch}] -offset $strap_offset -starts_with $first_net
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2

# MACRO GRID
# The register files' supply rails are horizontal on M4, under the core's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# The rails reach the east and west die edges, where pdngen would draw pins of its own
pdngen -dont_add_pins

# MACRO-GRID LANDINGS
# The register files' M4 rails are 0.096 um tall, four minimum widths, and pdngen's M4-to-M5 vias on them take
# the rail's height. The deck allows no M4 piece shorter than 0.48 um whose height is an even multiple of the
# minimum width (M4.W.3): 700 such landings in the windows of top-route-2. Each via whose M4 has an even height
# is replaced by one whose M4 is one minimum width less, an odd multiple, still inside the rail.
set m4 [$tech findLayer M4]
set m4_width [$m4 getWidth]
set replacements {}
set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL"} { lappend boxes $box }
    }
    foreach box $boxes {
      set via [$box getBlockVia]
      set params [$via getViaParams]
      if {[[$params getBottomLayer] getName] ne "M4"} continue
      set rows [$params getNumCutRows]
      set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] \
        + 2 * [$params getYBottomEnclosure]}]
      if {$height % $m4_width != 0 || ($height / $m4_width) % 2 != 0} continue
      set enclosure [expr {[$params getYBottomEnclosure] - $m4_width / 2}]
      if {$enclosure < 0} { error "[$via getName]: M4 landing [um $height] um tall, too short to take in" }
      set name "[$via getName]_M4H[expr {$height - $m4_width}]"
      if {![dict exists $replacements $name]} {
        set new_via [odb::dbVia_create $block $name]
        set rule [$via getViaGenerateRule]
        if {$rule ne "NULL"} { $new_via setViaGenerateRule $rule }
        $params setYBottomEnclosure $enclosure
        $new_via setViaParams $params
        dict set replacements $name $new_via
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire [dict get $replacements $name] $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr replaced
    }
  }
}
puts "Macro-grid vias with an M4 landing of an even number of widths replaced: $replaced ([dict keys $replacements])"
foreach via [dict values $replacements] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $m4} continue
    set height [expr {[$box yMax] - [$box yMin]}]
    if {($height / $m4_width) % 2 == 0} { error "[$via getName]: M4 landing still [um $height] um tall" }
  }
}

# STACKS CLEAR OF THE EAST PINS
# The strap nearest the east edge runs under the east pins (M4, pin_length in from the edge), and its M2-to-M5
# stacks put M4 landings on the pins of the rows that they share: 18 shorts that no router pass could mend
# (11 passes). Those stacks go; each rail still meets a strap of its net every two strap pitches.
set clearance [dbu 0.05]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m4} { lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
}
proc via_name {box} {
  return [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set sites {}
    foreach box [$swire getWires] {
      if {![$box isVia] || ![regexp {^VIA(34|45)} [via_name $box]]} continue
      foreach pin $pin_boxes {
        lassign $pin x0 y0 x1 y1
        if {[$box xMin] < $x1 + $clearance && $x0 - $clearance < [$box xMax] &&
            [$box yMin] < $y1 + $clearance && $y0 - $clearance < [$box yMax]} {
          dict set sites [$box getViaXY] 1
        }
      }
    }
    foreach box [$swire getWires] {
      if {[$box isVia] && [regexp {^VIA(23|34|45)} [via_name $box]] && [dict exists $sites [$box getViaXY]]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "Vias removed from stacks under the east pins: $removed"
if {$removed > 360} { error "$removed vias under the east pins: more than half of those on the strap nearest the edge" }

# LANDING PINS
# The supply pins are drawn only where the top's via stacks land: on every M5 strap, at the middle of each
# landing pitch. The drop along a strap between landings is then the partition's own.
set m5 [$tech findLayer M5]
set landings [expr {round($die_height / $landing_pitch)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m5 || [um [$box getDY]] < $die_height - 2.0} continue
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $straps]} { error "no M5 strap on $net_name" }
  foreach strap $straps {
    for {set k 0} {$k < $landings} {incr k} {
      set y [expr {($k + 0.5) * $landing_pitch}]
      set pin [odb::dbBPin_create $bterm]
      $pin setPlacementStatus FIRM
      odb::dbBox_create $pin $m5 [lindex $strap 0] [dbu [expr {$y - $landing_length / 2}]] \
        [lindex $strap 1] [dbu [expr {$y + $landing_length / 2}]]
    }
  }
  puts "$net_name: [llength $straps] straps, [expr {[llength $straps] * $landings}] landing pins"
  set strap_list($net_name) $straps
}

# CHECKS
# The straps mirror onto their own net about the centre line
foreach net_name {VDD VSS} {
  foreach strap $strap_list($net_name) {
    set mirrored [list [expr {[dbu $core_width] - [lindex $strap 1]}] [expr {[dbu $core_width] - [lindex $strap 0]}]]
    if {$mirrored ni $strap_list($net_name)} { error "$net_name strap at [um [lindex $strap 0]] um has no mirror image" }
  }
}

# Each landing pin covers its strap and nothing beyond it
foreach net_name {VDD VSS} {
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      set strap [list [$box xMin] [$box xMax]]
      if {$strap ni $strap_list($net_name) || abs([um [$box getDY]] - $landing_length) > 0.001} {
        error "$net_name pin at [um [$box xMin]] [um [$box yMin]] um is not on a strap"
      }
    }
  }
}

# Every supply pin is on its net and every net reaches its pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { error "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
  }
}
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name]} { error "$net_name has unconnected parts" }
}

write_db $::env(OUTPUT_DB)
