# Payload macro off the strap midpoint

read_db $::env(RESULTS_DIR)/2_3_floorplan_tapcell.odb

# Move the payload macro by one site
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex [$inst getLocation] 0] + 54}] [lindex [$inst getLocation] 1]
    puts "Moved [$inst getName] by 54 nm"
  }
}

source $::env(PDN_TCL)
