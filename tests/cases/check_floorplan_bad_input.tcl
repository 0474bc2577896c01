# Floorplan check bad input

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn bank 1 of lane pair 0 so its pins face away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank1\D+0\D} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    puts "Turned [$inst getName] to MY"
  }
}

# Swap the first two pins of lane 0
set first [lindex [[$block findBTerm "disp_a\[0\]"] getBPins] 0]
set second [lindex [[$block findBTerm "disp_a\[1\]"] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $layer {*}$second_rect
odb::dbBox_create $second $layer {*}$first_rect
puts "Swapped disp_a\[0\] and disp_a\[1\]"

# Move one cell into the keep-out beside the payload macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    set box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - $dbu / 2}] [$box yMin]
    puts "Moved [$inst getName] next to the payload macro"
    break
  }
}

write_db $::env(RESULTS_DIR)/selftest_bad_input.odb
