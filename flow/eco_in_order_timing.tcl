# Heathfield in-order ECO: worst paths through the new cells

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HEATHFIELD_FLOW_DIR)/stage_report.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Read both sign-off modes, each with a slow and a fast scene
set ::clock_tree_built 1
set_mode func
read_sdc $::env(HEATHFIELD_FUNC_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(HEATHFIELD_SHIFT_SDC)
set_mode func
set scenes {slow fast shift_slow shift_fast}

# Extract the routed wires with the kit's rules and annotate every scene
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco_in_order_timing.spef
write_spef $spef
foreach scene $scenes {
  read_spef -corner $scene $spef
}

# Worst slack of each scene, then the worst paths through the new cells
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  if {[string match eco_in_order_* [$inst getName]] || [$inst getName] eq {u_input.in_order$_SDFFE_PP0P_}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        break
      }
    }
  }
}
set report $::env(REPORTS_DIR)/eco_in_order_timing.rpt
utl::redirectFileBegin $report
foreach scene $scenes {
  puts "Worst setup path at $scene"
  report_checks -path_delay max -scenes $scene -digits 1
  puts "Worst hold path at $scene"
  report_checks -path_delay min -scenes $scene -digits 1
}
foreach scene $scenes {
  puts "Worst setup path through the new cells at $scene"
  report_checks -path_delay max -scenes $scene -through $pins -digits 1 -fields {slew cap fanout}
  puts "Worst hold path through the new cells at $scene"
  report_checks -path_delay min -scenes $scene -through $pins -digits 1
  puts "Worst setup path into the new register at $scene"
  report_checks -path_delay max -scenes $scene -to [get_cells {u_input.in_order$_SDFFE_PP0P_}] -digits 1
  puts "Worst hold path into the new register at $scene"
  report_checks -path_delay min -scenes $scene -to [get_cells {u_input.in_order$_SDFFE_PP0P_}] -digits 1
}
utl::redirectFileEnd
foreach scene $scenes {
  puts "eco_in_order: $scene setup WNS [corner_slack max $scene] ps, hold WNS [corner_slack min $scene] ps"
}
puts "Report: $report"
