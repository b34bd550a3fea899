# Deliberately broken floorplan: one register file turned back to R0, two south pins swapped
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "dpd_channel"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

set first [$block findBTerm [lindex $::env(SWAP_PINS) 0]]
set second [$block findBTerm [lindex $::env(SWAP_PINS) 1]]
set first_box [[lindex [$first getBPins] 0] getBoxes]
set second_box [[lindex [$second getBPins] 0] getBoxes]
set first_pin [lindex [$first getBPins] 0]
set second_pin [lindex [$second getBPins] 0]
set a [lindex $first_box 0]
set b [lindex $second_box 0]
set layer_a [$a getTechLayer]
set layer_b [$b getTechLayer]
set rect_a [list [$a xMin] [$a yMin] [$a xMax] [$a yMax]]
set rect_b [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
odb::dbBPin_destroy $first_pin
odb::dbBPin_destroy $second_pin
set pin [odb::dbBPin_create $first]
odb::dbBox_create $pin $layer_b {*}$rect_b
$pin setPlacementStatus PLACED
set pin [odb::dbBPin_create $second]
odb::dbBox_create $pin $layer_a {*}$rect_a
$pin setPlacementStatus PLACED

write_db $::env(OUTPUT_DB)
