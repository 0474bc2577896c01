# Heathfield ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HEATHFIELD_FLOW_DIR)/stage_report.tcl
set input $::env(HEATHFIELD_ECO_INPUT)
set start [clock seconds]

# Read the routed database
if {![file readable $input/6_final.odb] || [catch {read_db $input/6_final.odb} message]} {
  utl::error FLW 990 "eco: cannot read the routed database $input/6_final.odb."
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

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

# Annotate every scene with parasitics of the routed wires, and fail on a loaded net without them
proc read_parasitics {corner_files} {
  foreach scene {slow fast shift_slow shift_fast} corner {SS FF SS FF} {
    read_spef -corner $scene [dict get $corner_files $corner]
  }
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set block [ord::get_db_block]
  set missing 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)\s*$} [string map {\\ {}} $line] -> driver]} continue
    if {[regexp {^(.+)/([^/]+)$} $driver -> name pin] && [$block findInst $name] ne "NULL"} {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    } elseif {[$block findBTerm $driver] ne "NULL"} {
      set net [[$block findBTerm $driver] getNet]
    } else {
      utl::error FLW 996 "eco: no pin or port $driver for its parasitics."
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "eco: no parasitics on [$net getName]"
      incr missing
    }
  }
  if {$missing > 0 || ![regexp {Found 0 partially unannotated drivers} $text]} {
    utl::error FLW 991 "eco: $missing loaded nets have no parasitics, or some have them in part."
  }
}

# Extract the routed wires with the kit's rules, which have one model for every corner
proc extract_routed_wires {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  return [dict create SS $spef FF $spef]
}

# Take sign-off's parasitics of this database if given, else extract them here
if {[env_var_exists_and_non_empty HEATHFIELD_ECO_SPEF_DIR]} {
  set corner_files [dict create]
  foreach corner {SS FF} {
    set spef $::env(HEATHFIELD_ECO_SPEF_DIR)/$corner.spef
    if {![file readable $spef]} {
      utl::error FLW 992 "eco: the $corner corner's parasitics $spef are missing."
    }
    if {[file mtime $spef] < [file mtime $input/6_final.odb]} {
      utl::error FLW 993 "eco: $spef is older than the routed database, so it is not its extraction."
    }
    dict set corner_files $corner $spef
  }
  puts "eco: parasitics from sign-off, $::env(HEATHFIELD_ECO_SPEF_DIR)"
} else {
  set corner_files [extract_routed_wires $::env(OBJECTS_DIR)/eco_input.spef]
  puts "eco: parasitics extracted here with $::env(RCX_RULES), one model for SS and FF"
}
read_parasitics $corner_files

# Report the worst paths, and return the misses of setup, hold, slew, capacitance and fanout in both modes
proc timing_misses {label} {
  utl::redirectFileBegin $::env(REPORTS_DIR)/eco_$label.rpt
  foreach scene $::scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 3 -digits 1
    report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
  set misses {}
  foreach mode {func shift} {
    set_mode $mode
    foreach kind {slew capacitance fanout} {
      set count [sta::max_${kind}_violation_count]
      puts "eco: $label $mode max $kind violations $count"
      if {$count > 0} {
        lappend misses "$mode max $kind: $count"
      }
    }
  }
  set_mode func
  foreach scene $::scenes {
    set setup [corner_slack max $scene]
    set hold [corner_slack min $scene]
    puts "eco: $label $scene setup WNS $setup ps, hold WNS $hold ps"
    if {$setup < $::env(HEATHFIELD_ECO_SETUP_MARGIN)} {
      lappend misses "$scene setup $setup ps"
    }
    if {$hold < $::env(HEATHFIELD_ECO_HOLD_MARGIN)} {
      lappend misses "$scene hold $hold ps"
    }
  }
  return $misses
}

# Report the routed database
set misses [timing_misses before]

# Copy the input unchanged when nothing misses
if {[llength $misses] == 0} {
  puts "eco: nothing to repair"
  foreach extension {odb def v sdc gds} {
    file copy -force $input/6_final.$extension $::env(RESULTS_DIR)/6_final.$extension
  }
  exit
}
puts "eco: to repair: [join $misses {; }]"

# Return each cell's master, place and pin nets, to find what the repair changed
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      dict set nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Take out the fillers and note every cell
remove_fillers
set before [cell_states]

# Repair with the global route's setup margin and the flow's hold margin, or the stage's own if higher
source $::env(HEATHFIELD_FLOW_DIR)/global_route_prepare.tcl
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {max($setup_margin_global_route, $::env(HEATHFIELD_ECO_SETUP_MARGIN))}] -verbose
repair_timing -hold -hold_margin [expr {max($::env(HOLD_SLACK_MARGIN), $::env(HEATHFIELD_ECO_HOLD_MARGIN))}] -verbose

# Legalize only new, resized and moved cells, with every other one locked
set block [ord::get_db_block]
set locked {}
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lrange $state 0 2] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets of new, removed, resized and moved cells, and of reconnected pins
set after [cell_states]
set touched [dict create]
set counts [dict create added 0 removed 0 resized 0 moved 0 reconnected 0]
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
  set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
  set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
  if {$old eq $new} continue
  if {$old eq ""} {
    set change added
  } elseif {$new eq ""} {
    set change removed
  } elseif {[lindex $old 0] ne [lindex $new 0]} {
    set change resized
  } elseif {[lrange $old 1 2] ne [lrange $new 1 2]} {
    set change moved
  } else {
    set change reconnected
  }
  dict incr counts $change
  foreach state [list $old $new] {
    dict for {pin net} [lindex $state 3] {
      if {$change eq "reconnected" && [dict get [lindex $old 3] $pin] eq [dict get [lindex $new 3] $pin]} continue
      if {$net ne ""} {
        dict set touched $net 1
      }
    }
  }
}

# Destroy their wires
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: cells [join [lmap {change count} $counts {string cat "$count $change"}] {, }]; $rerouted nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]

# Route every signal net again from its global route if the router stops on a pin without access (DRT-1231).
# That can happen on a net that the repair never touched, so destroying the named nets alone may not end it.
if {[catch {detailed_route {*}$route_options} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "eco: the router stopped with $message, so every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_options
}
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations == 0 && [file size $drc_report] > 0} {
  utl::error FLW 995 "eco: $drc_report lists no violation that this stage can read."
}
puts "eco: router violations $violations"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt]
puts "eco: antenna violations $antennas"

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Time the repaired wires as the input was timed
if {[env_var_exists_and_non_empty HEATHFIELD_ECO_SPEF_DIR]} {
  puts "eco: the repaired wires are extracted here, since sign-off's parasitics are of the input"
}
read_parasitics [extract_routed_wires $::env(OBJECTS_DIR)/eco_output.spef]
set misses [timing_misses after]
if {$violations > 0} {
  lappend misses "$violations router violations in $drc_report"
}
if {$antennas > 0} {
  lappend misses "$antennas antenna violations"
}
puts "eco: run time [expr {[clock seconds] - $start}] s"
if {[llength $misses] > 0} {
  write_db $::env(RESULTS_DIR)/eco_unrepaired.odb
  utl::error FLW 994 "eco: left unrepaired: [join $misses {; }]. The database is in eco_unrepaired.odb."
}

# Write the final views, the DEF without routing obstructions
write_db $::env(RESULTS_DIR)/6_final.odb
file copy -force $input/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
