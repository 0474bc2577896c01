# Heathfield floorplan checks

source $::env(HEATHFIELD_FLOW_DIR)/checks.tcl

# Check macros and supplies
check_macros
check_supply_pins

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out, so the grid can be analysed
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check that each supply net reaches every instance
check_power_grid -net VDD
check_power_grid -net VSS

# Write the floorplan
write_def $::env(RESULTS_DIR)/2_floorplan.def
