# Heathfield routed timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the flow's constraints against the built tree
set ::clock_tree_built 1
source $::env(HEATHFIELD_FLOW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires and give each corner the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Record the figures and the worst paths
source $::env(HEATHFIELD_FLOW_DIR)/stage_report.tcl
heathfield_stage_report route
set report $::env(REPORTS_DIR)/6_routed_timing.rpt
utl::redirectFileBegin $report
puts "Routed timing of heathfield, flow constraints, extracted wires\n"
foreach corner $::env(CORNERS) {
  puts "Worst setup paths at $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1
  puts "Worst hold paths at $corner"
  report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1
}
report_clock_skew -digits 1
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd
puts "Report: $report"
