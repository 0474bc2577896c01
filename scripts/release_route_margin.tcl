#!/usr/bin/env tclsh
# ECO routed margin against its release

if {[llength $argv] != 6} {
  puts stderr "usage: release_route_margin.tcl MARGINS_TCL RELEASE_NAME RELEASE_STAGE_ROUTE ECO_NAME ECO_STAGE_ROUTE TABLE"
  exit 2
}
lassign $argv margins_file release_name release_file eco_name eco_file table_file

proc fail {message} {
  puts "release_route_margin: FAIL $message"
  exit 2
}

# Read the global-route margin of the technology set-up
if {[catch {source $margins_file} message]} {
  fail "cannot read $margins_file: $message"
}
if {![info exists setup_margin_global_route] || ![string is double -strict $setup_margin_global_route]} {
  fail "$margins_file gives no setup margin for global_route"
}

# Read the setup WNS at SS of one routed stage report
proc routed_wns {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^stage route$} $text]} {
    fail "$path is not a routed stage report"
  }
  if {![regexp -line {^setup_wns_ps_slow (\S+)$} $text -> wns] || ![string is double -strict $wns]} {
    fail "$path has no setup_wns_ps_slow figure"
  }
  return $wns
}
set release_wns [routed_wns $release_file]
set eco_wns [routed_wns $eco_file]
puts "release_route_margin: $release_name routed WNS $release_wns ps from $release_file"
puts "release_route_margin: $eco_name routed WNS $eco_wns ps from $eco_file"

# Hold the ECO's routed WNS to zero, and its loss against the release to the global-route margin
# The ECO reroutes its own nets alone, the work that the global-route margin covers in the full flow.
set margin $setup_margin_global_route
set floor [expr {$release_wns - $margin}]
set loss [expr {$release_wns - $eco_wns}]
set verdict pass
if {$eco_wns < 0} {
  set verdict "fail: WNS is negative"
} elseif {$loss > $margin} {
  set verdict "fail: the loss from $release_name exceeds the global-route margin"
}
set rows [list \
  [format "%-16s %9.1f %8s %9s   %s" "route $release_name" $release_wns - - "the ECO's start"] \
  [format "%-16s %9.1f %8g %9.1f   loss %.1f, %s" "route $eco_name" $eco_wns $margin $floor $loss $verdict]]
foreach row $rows {
  puts "release_route_margin: $row"
}

# Write the table
set channel [open $table_file w]
puts $channel "Routed setup WNS at SS on extracted wires, against the release's WNS less the global-route margin (ps)"
puts $channel ""
puts $channel [format "%-16s %9s %8s %9s   %s" Stage WNS Margin Floor Result]
foreach row $rows {
  puts $channel $row
}
close $channel
puts "release_route_margin: table written to $table_file"
if {$verdict ne "pass"} {
  puts "release_route_margin: FAIL, the routed stage of $eco_name misses its margin"
  exit 1
}
puts "release_route_margin: PASS"
