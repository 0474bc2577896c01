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

# Run a trunk of strong buffers from the clock mux to the middle, at most HEATHFIELD_CLOCK_TRUNK_SPACING um apart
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
set stages [expr {max(2, int(ceil($length / ($::env(HEATHFIELD_CLOCK_TRUNK_SPACING) * $dbu))) + 1)}]
set trunk_master [$db findMaster $::env(HEATHFIELD_CLOCK_TRUNK_CELL)]
set net $root
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set share [expr {double($stage) / ($stages - 1)}]
  set x [expr {int($start_x + $share * ($middle_x - $start_x))}]
  set y [expr {int($start_y + $share * ($middle_y - $start_y))}]
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk_$stage"]
  set next [odb::dbNet_create $block "clock_trunk_net_$stage"]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend trunk $buffer
  set net $next
}

# Split the sinks into columns of equal width, each below a branch buffer at the middle of its sinks
# The tree below each branch spans a column of the die, not the whole width, so launch and capture in one column
# share the branch, and paths across columns share the trunk and one branch level.
set columns $::env(HEATHFIELD_CLOCK_TRUNK_BRANCHES)
set core [$block getCoreArea]
set column_sinks [dict create]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set column [expr {min($columns - 1, int(($x - [$core xMin]) * $columns / [$core dx]))}]
  dict lappend column_sinks $column $iterm
}
set branches {}
if {$columns > 1} {
  dict for {column members} $column_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set buffer [odb::dbInst_create $block $trunk_master "clock_branch_$column"]
    set branch_net [odb::dbNet_create $block "clock_branch_net_$column"]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch_net
    $buffer setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
    $buffer setPlacementStatus PLACED
    lappend trunk $buffer
    lappend branches $buffer
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch_net
    }
  }
} else {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}
utl::info FLW 1104 [format "Clock trunk: %d %s from the mux to (%.1f, %.1f) um, the middle of %d registers; %d sinks below it in %d branches." \
  $stages [$trunk_master getName] [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}] $registers [llength $sinks] \
  [expr {max(1, [llength $branches])}]]
