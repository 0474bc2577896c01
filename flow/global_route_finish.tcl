# Heathfield global route figures

# Stop before detailed routing if any global route left a gcell edge over its adjusted capacity.
# The router goes on where such edges still have free tracks, and detailed routing then fails or detours there.
source $::env(HEATHFIELD_FLOW_DIR)/route_overflow.tcl
set overflow [route_overflow $::env(REPORTS_DIR)]
if {[llength $overflow] > 0} {
  utl::error FLW 980 "Global routing left gcell edges over capacity: [join $overflow {, }] in $::env(REPORTS_DIR)."
}
utl::info FLW 983 "Global routing left no gcell edge over capacity."

source $::env(HEATHFIELD_FLOW_DIR)/stage_report.tcl
set ::clock_tree_built 1
estimate_parasitics -global_routing
heathfield_stage_report global_route
