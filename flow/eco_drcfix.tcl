# Heathfield pin-edge clearance ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HEATHFIELD_FLOW_DIR)/pin_edge_clearance.tcl
set base $::env(HEATHFIELD_DRCFIX_BASE)

# Read the base's final database
if {![file readable $base/6_final.odb] || [catch {read_db $base/6_final.odb} message]} {
  utl::error FLW 1311 "eco_drcfix: cannot read the base database $base/6_final.odb: [expr {[info exists message] ? $message : "not readable"}]"
}
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# Give a database read back from DEF the layer resistance of the flow's own databases
if {[info exists ::env(HEATHFIELD_DRCFIX_READ_BACK)] && $::env(HEATHFIELD_DRCFIX_READ_BACK)} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(LAYER_PARASITICS_FILE)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Leave out the V4 cut and M4 pad of each stack beside a pin edge, and of each whose pad is narrow
set narrow [expr {[info exists ::env(HEATHFIELD_NARROW_PADS)] && $::env(HEATHFIELD_NARROW_PADS)}]
set stacks [pin_edge_stacks $block $::env(HEATHFIELD_PIN_EDGE_CLEARANCE) $narrow]
if {[llength $stacks] == 0} {
  utl::error FLW 1312 "eco_drcfix: no via stack lies within $::env(HEATHFIELD_PIN_EDGE_CLEARANCE) um of a pin edge."
}
remove_pin_edge_stacks $block $stacks $::env(RESULTS_DIR)/removed_stacks.txt

# Stop if the edit touched anything but the supply vias
if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 1313 "eco_drcfix: the instance count changed from $cells."
}
set left [pin_edge_stacks $block $::env(HEATHFIELD_PIN_EDGE_CLEARANCE) $narrow]
if {[llength $left] > 0} {
  utl::error FLW 1314 "eco_drcfix: [llength $left] stacks still lie within the clearance."
}

# Write the final views
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
