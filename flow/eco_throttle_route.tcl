# Heathfield throttle ECO: route the ECO's nets with every other net held

# The router moves neighbours of the nets that it routes, whatever their wire type, so this session holds every
# other net as special wiring, which it cannot touch, and only its routing of the ECO's nets is kept.
if {[catch {read_db $::env(RESULTS_DIR)/6_1_edit.odb} message]} {
  utl::error FLW 1221 "eco_throttle: cannot read the edited database: $message"
}
set block [ord::get_db_block]
set top_layer $::env(HEATHFIELD_THROTTLE_TOP_LAYER)

# Read the ECO's nets
set eco_nets [dict create]
set channel [open $::env(RESULTS_DIR)/eco_nets.txt]
foreach line [split [read $channel] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  if {[$block findNet $line] eq "NULL"} {
    utl::error FLW 1222 "eco_throttle: the ECO net $line is not in the edited database."
  }
  dict set eco_nets $line 1
}
close $channel

# Turn every other signal net's wires into special wires of the same shapes
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_throttle: $held nets held as $shapes special shapes, [dict size $eco_nets] nets to route"

# Route the ECO's nets on the layers up to the highest one that the ECO may change
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer -clock $::env(MIN_ROUTING_LAYER)-$top_layer
set start [clock seconds]
global_route -guide_file $::env(RESULTS_DIR)/eco_route.guide -verbose
set drc_report $::env(REPORTS_DIR)/eco_throttle_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top_layer \
  -droute_end_iter 64 -verbose 1
puts "eco_throttle: routing took [expr {[clock seconds] - $start}] s"

# Read the router's violations and stop on any, or on an ECO net without wires
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
if {$violations == 0 && [file size $drc_report] > 0} {
  utl::error FLW 1223 "eco_throttle: $drc_report lists no violation that this step can read."
}
set unrouted 0
foreach name [dict keys $eco_nets] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "eco_throttle: no wire on $name"
    incr unrouted
  }
}
puts "eco_throttle: router violations $violations, ECO nets without wires $unrouted"
write_def $::env(RESULTS_DIR)/6_2_route_held.def
if {$violations > 0 || $unrouted > 0} {
  utl::error FLW 1224 "eco_throttle: $violations router violations and $unrouted ECO nets without wires."
}
