# Heathfield in-order ECO: placement and global route of the new cells

if {[catch {read_db $::env(RESULTS_DIR)/6_1_edit.odb} message]} {
  utl::error FLW 1021 "eco_in_order: cannot read the edited database: $message"
}
set block [ord::get_db_block]

# Read the new cells, their targets and their nets
set added {}
set nets {}
set channel [open $::env(RESULTS_DIR)/eco_cells.txt]
foreach line [split [read $channel] \n] {
  switch [lindex $line 0] {
    cell {
      lassign $line -> name master x y
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 1022 "eco_in_order: the new cell $name is not in the edited database."
      }
      lappend added [list $inst $x $y]
    }
    net {
      lappend nets [lindex $line 1]
    }
  }
}
close $channel

# Take out the fillers and decaps, which refill after routing
remove_fillers

# Open an incremental global route with the new cells in the core's corner, so that each of them moves in the
# session and the route of every net on them is updated at its end. The router refuses cells without a place.
set core [$block getCoreArea]
foreach item $added {
  set inst [lindex $item 0]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
source $::env(FASTROUTE_TCL)
source $::env(HEATHFIELD_FLOW_DIR)/global_route_prepare.tcl
global_route -start_incremental

# Lock every 1.0 cell
set new_cells [lmap item $added {lindex $item 0}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Put each new cell at its target and legalize only the new cells
foreach item $added {
  lassign $item inst x y
  $inst setLocation $x $y
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report how far each new cell went from its target
set dbu [$block getDbUnitsPerMicron]
foreach item $added {
  lassign $item inst x y
  set location [$inst getLocation]
  set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
  puts "eco_in_order: [$inst getName] ([[$inst getMaster] getName]) at [lmap value $location {format %.3f [expr {$value / double($dbu)}]}],\
    [format %.2f $distance] um from its target"
}
write_db $::env(RESULTS_DIR)/6_2_place.odb

# Route the new cells' nets again: destroy their wires and close the incremental route
set rerouted 0
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1023 "eco_in_order: no net $name in the placed database."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 1024 "eco_in_order: wires of $rerouted 1.0 nets destroyed, [llength $nets] nets to route."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_in_order_congestion.rpt
write_db $::env(RESULTS_DIR)/6_3_grt.odb
