# Heathfield clock tree completion

source $::env(HEATHFIELD_FLOW_DIR)/stage_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk the ungated tree from the clock mux through buffers and inverters, noting the cells that drive register clock pins
set mux [$block findInst u_clock_mux.u_mux]
if {$mux eq "NULL"} {
  utl::error FLW 988 "The clock mux u_clock_mux.u_mux is missing."
}
set leaves [dict create]
set nets [list [[$mux findITerm Y] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match SDFH* $master] && $driver ne "" && $driver ne $mux} {
      dict set leaves [$driver getName] $driver
    }
  }
}
if {[dict size $leaves] == 0} {
  utl::error FLW 986 "The ungated clock tree has no leaf buffers."
}

# Give each macro a strong buffer of its own beside its clock pins, a sibling of the nearest ungated leaf buffer.
# A leaf buffer of the gated trees would stop the macro's clock with its gate.
set macros [dict create]
foreach entry $::heathfield_macro_clocks {
  lassign $entry name pin net
  dict lappend macros $name $pin
}
set index 0
dict for {name pins} $macros {
  set macro [$block findInst $name]
  set box [[$macro findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  dict for {leaf_name leaf} $leaves {
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - $x) + abs([$leaf_box yMin] - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  set leaf [lindex $nearest 1]
  set master [$leaf getMaster]
  if {[string match BUF* [$master getName]]} {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  }
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }

  # Stand the buffer in the channel, just outside the keep-out on the pin side
  set macro_box [$macro getBBox]
  set offset [expr {int((1.5 + $::env(HEATHFIELD_MACRO_HALO)) * $dbu)}]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set x [expr {[$macro_box xMin] - $offset}]
  } else {
    set x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 987 "$name: clock pins [join $pins {, }] on macro_clock_$index, beside leaf [$leaf getName]."
  incr index
}
global_connect
detailed_placement

# Group the scan chains by clock leaf
source $::env(HEATHFIELD_FLOW_DIR)/scan_reorder.tcl

# Time the ports against the built tree: the budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(HEATHFIELD_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
heathfield_stage_report clock_tree_built
report_clock_skew -digits 1

# Repair setup to the stage's own margin and hold at both corners, then legalize
source $::env(HEATHFIELD_MARGINS)
set ::env(SETUP_SLACK_MARGIN) $setup_margin_clock_tree
repair_timing_helper

# Repair setup again, so that the loss from the placement also stays within the placement's own margin,
# since hold repair spends setup slack; then mend the hold that this costs
set channel [open [file join $::env(REPORTS_DIR) stage_placement.txt]]
regexp -line {^setup_wns_ps_slow (\S+)} [read $channel] -> placed_wns
close $channel
set target [expr {max($setup_margin_clock_tree, $placed_wns - $setup_margin_placement + 5)}]
utl::info FLW 989 "Setup repair to $target ps, placement WNS $placed_wns ps."
repair_timing -setup -setup_margin $target -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
heathfield_stage_report clock_tree
