# Heathfield clock mux placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Put the mux and its select inverter just inside the core below the clock pins
set pins {}
foreach name {clk scan_clk} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend pins [expr {([$box xMin] + [$box xMax]) / 2}]
}
set x [expr {([lindex $pins 0] + [lindex $pins 1]) / 2}]
set y [expr {[$core yMax] - 2 * $dbu}]
set cells {}
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  utl::error FLW 976 "No cells of u_clock_mux in the netlist."
}
foreach inst $cells {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
utl::info FLW 977 "[llength $cells] clock mux cells placed below the clock pins."
