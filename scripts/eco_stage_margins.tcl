#!/usr/bin/env tclsh
# ECO routed stage margin

if {[llength $argv] != 4} {
  puts stderr "usage: eco_stage_margins.tcl MARGINS_TCL RELEASE_STAGE_ROUTE ECO_STAGE_ROUTE TABLE"
  exit 2
}
lassign $argv margins_file release_file eco_file table_file

# Read the margins of the technology set-up
if {[catch {source $margins_file} message]} {
  puts stderr "eco_stage_margins: cannot read $margins_file: $message"
  exit 2
}
foreach stage {placement clock_tree global_route} {
  if {![info exists setup_margin_$stage]} {
    puts stderr "eco_stage_margins: $margins_file gives no setup margin for $stage"
    exit 2
  }
}

# Read the setup WNS at SS of one routed stage report
proc routed_wns {path} {
  if {![file readable $path]} {
    puts stderr "eco_stage_margins: $path is missing"
    exit 2
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^stage route$} $text]} {
    puts stderr "eco_stage_margins: $path is not a routed stage report"
    exit 2
  }
  if {![regexp -line {^setup_wns_ps_slow (\S+)$} $text -> wns] || ![string is double -strict $wns]} {
    puts stderr "eco_stage_margins: $path has no setup_wns_ps_slow figure"
    exit 2
  }
  return $wns
}
set release_wns [routed_wns $release_file]
set eco_wns [routed_wns $eco_file]
puts "eco_stage_margins: release 1.0 routed WNS $release_wns ps from $release_file"
puts "eco_stage_margins: ECO routed WNS $eco_wns ps from $eco_file"

# Hold the ECO's routed WNS to zero, and its loss against the release to the global-route margin
# The ECO routes its nets again by incremental global and detailed routing, the step that the global-route margin
# covers in the full flow, so the same margin bounds what the edit may cost.
set margin $setup_margin_global_route
set loss [expr {$release_wns - $eco_wns}]
set verdict pass
set misses 0
if {$eco_wns < 0} {
  set verdict "fail: WNS is negative"
  incr misses
} elseif {$loss > $margin} {
  set verdict "fail: the loss from release 1.0 exceeds the global-route margin"
  incr misses
}
set rows {}
foreach stage {placement clock_tree global_route} {
  lappend rows [format "%-13s %9s %8d   %s" $stage - [set setup_margin_$stage] \
    "not applicable, the ECO has no such stage and keeps release 1.0's"]
}
lappend rows [format "%-13s %9.1f %8s   %s" "route 1.0" $release_wns - "release 1.0's routed database, the ECO's start"]
lappend rows [format "%-13s %9.1f %8d   loss %.1f, %s" "route ECO" $eco_wns $margin $loss $verdict]
foreach row $rows {
  puts "eco_stage_margins: $row"
}

# Write the table
set channel [open $table_file w]
puts $channel "Setup WNS at SS by stage against the stage's margin, on extracted wires for the routed stages (ps)"
puts $channel ""
puts $channel [format "%-13s %9s %8s   %s" Stage WNS Margin Result]
foreach row $rows {
  puts $channel $row
}
close $channel
puts "eco_stage_margins: table written to $table_file"
if {$misses > 0} {
  puts "eco_stage_margins: FAIL, the ECO's routed stage misses its margin"
  exit 1
}
puts "eco_stage_margins: PASS"
