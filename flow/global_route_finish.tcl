# Heathfield global route figures

source $::env(HEATHFIELD_FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
estimate_parasitics -global_routing
heathfield_stage_report global_route
