# Heathfield in-order ECO: fill and the routed views

source $::env(SCRIPTS_DIR)/util.tcl
if {[catch {read_db $::env(RESULTS_DIR)/6_4_route.odb} message]} {
  utl::error FLW 1041 "eco_in_order: cannot read the routed database: $message"
}

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_5_fill.odb

# Write the routed views for the repair stage, the DEF without routing obstructions
set routed $::env(HEATHFIELD_IN_ORDER_ROUTED)
file mkdir $routed
write_db $routed/6_final.odb
file copy -force $::env(HEATHFIELD_ECO_INPUT)/6_final.sdc $routed/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $routed/6_final.def
write_verilog $routed/6_final.v -remove_cells [find_physical_only_masters]
