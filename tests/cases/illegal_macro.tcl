# Macro off the row grid

read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(HEATHFIELD_FLOW_DIR)/checks.tcl

# Move the payload macro by half a site
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex [$inst getLocation] 0] + 27}] [lindex [$inst getLocation] 1]
    puts "Moved [$inst getName] by 27 nm"
  }
}

check_macros
