# Heathfield placed timing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the project constraints and fail on any that matches nothing
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(not found|does nothing).*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  utl::error FLW 961 "[llength $unmatched] constraints of $::env(SDC_FILE) match nothing."
}

# Estimate the wires from the placement
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Fail on unconstrained endpoints, unclocked registers, missing port delays and loops
# Spare flops have their clock tied low on purpose, so an unclocked pin is accepted only where it is the clock pin
# of a spare_* flop on its group's tie net.
utl::teeStringBegin
set complete [check_setup -verbose]
set setup_messages [utl::teeStringEnd]
if {!$complete} {
  set other [regexp -all -inline -line {^(?!\s*spare_\d+_sdfh_\d+/CLK$)(?!Warning: There (is|are) \d+ unclocked register).*\S.*$} $setup_messages]
  foreach pin [regexp -all -inline -line {^\s*spare_\d+_sdfh_\d+/CLK$} $setup_messages] {
    regexp {(spare_(\d+)_\S+)/CLK} $pin -> name group
    set net [[[ord::get_db_block] findInst $name] findITerm CLK]
    if {[[$net getNet] getName] ne "spare_${group}_tie_low"} {
      lappend other $pin
    }
  }
  if {[llength $other] > 0} {
    utl::error FLW 962 "The constraints leave part of the design untimed, as listed above."
  }
  utl::info FLW 963 "The only unclocked registers are the spare flops, whose clocks are tied low."
}

# Report slack, the worst paths and the electrical limits
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
utl::redirectFileBegin $report
puts "Placed timing of heathfield, functional mode at SS, from $::env(SDC_FILE)\n"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "\nWorst endpoints"
report_checks -path_delay max -format end -group_path_count 30 -digits 1
puts "\nWorst paths"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1
puts "\nWorst hold paths, before the clock tree"
report_checks -path_delay min -group_path_count 3 -digits 1
puts "\nElectrical limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::redirectFileEnd

# Print the figures
with_output_to_variable slack_text { report_worst_slack -max -digits 1 }
with_output_to_variable tns_text { report_tns -digits 1 }
with_output_to_variable area_text { report_design_area }
puts "Placed timing: [string trim $slack_text], [string trim $tns_text]; [string trim $area_text]"
puts "Report: $report"
