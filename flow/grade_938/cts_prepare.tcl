# Heathfield grade clock tree set-up

source $::env(HEATHFIELD_FLOW_DIR)/cts_prepare.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the middle of the registers, spare flops aside
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr registers
}
set middle_x [expr {int($sum_x / $registers)}]
set middle_y [expr {int($sum_y / $registers)}]

# Run a trunk of strong buffers from the clock mux to the middle, one every 20 um or less
# The tree is then built below the trunk's last net alone, so that launch and capture share the trunk.
set mux [$block findInst u_clock_mux.u_mux]
set root [[$mux findITerm Y] getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set mux_box [$mux getBBox]
set start_x [expr {([$mux_box xMin] + [$mux_box xMax]) / 2}]
set start_y [$mux_box yMin]
set length [expr {abs($middle_x - $start_x) + abs($middle_y - $start_y)}]
set stages [expr {max(2, int(ceil($length / (20.0 * $dbu))) + 1)}]
set trunk_master [$db findMaster $::env(HEATHFIELD_CLOCK_TRUNK_CELL)]
set net $root
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set share [expr {double($stage) / ($stages - 1)}]
  set x [expr {int($start_x + $share * ($middle_x - $start_x))}]
  set y [expr {int($start_y + $share * ($middle_y - $start_y))}]
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$stage"]
  set next [odb::dbNet_create $block "clock_trunk_$stage"]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend trunk $buffer
  set net $next
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $net
}
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}
utl::info FLW 1104 [format "Clock trunk: %d %s from the mux to (%.1f, %.1f) um, the middle of %d registers; %d sinks below it." \
  $stages [$trunk_master getName] [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}] $registers [llength $sinks]]
