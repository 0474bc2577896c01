# Heathfield placement checks

source $::env(HEATHFIELD_FLOW_DIR)/checks.tcl

# Connect the supplies of the cells added by repair
global_connect

# Check legality, macros and supplies
check_placement -verbose
check_macros
check_supply_pins

# Write the placement
write_def $::env(RESULTS_DIR)/3_place.def

# Record the stage's figures
source $::env(HEATHFIELD_FLOW_DIR)/stage_report.tcl
estimate_parasitics -placement
heathfield_stage_report placement
