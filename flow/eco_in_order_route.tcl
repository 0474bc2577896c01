# Heathfield in-order ECO: detailed route of the new cells' nets

if {[catch {read_db $::env(RESULTS_DIR)/6_3_grt.odb} message]} {
  utl::error FLW 1031 "eco_in_order: cannot read the globally routed database: $message"
}
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# Route the nets left without wires, from their global routes
set drc_report $::env(REPORTS_DIR)/eco_in_order_route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
puts "eco_in_order: detailed route took [expr {[clock seconds] - $start}] s"

# Read the router's violations and the antenna check, and stop on any
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations == 0 && [file size $drc_report] > 0} {
  utl::error FLW 1032 "eco_in_order: $drc_report lists no violation that this step can read."
}
puts "eco_in_order: router violations $violations"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_in_order_antennas.rpt]
puts "eco_in_order: antenna violations $antennas"
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "eco_in_order: no wire on [$net getName]"
    incr unrouted
  }
}
write_db $::env(RESULTS_DIR)/6_4_route.odb
if {$violations > 0 || $antennas > 0 || $unrouted > 0} {
  utl::error FLW 1033 "eco_in_order: $violations router violations, $antennas antenna violations and $unrouted nets without wires\
    in 6_4_route.odb."
}
