#!/usr/bin/env tclsh
# Heathfield stage setup margins

if {[llength $argv] != 3} {
  puts stderr "usage: stage_margins.tcl MARGINS_TCL STAGE_REPORT_DIR TABLE"
  exit 2
}
lassign $argv margins_file report_dir table_file

# Read the margins of the technology set-up
if {[catch {source $margins_file} message]} {
  puts stderr "stage_margins: cannot read $margins_file: $message"
  exit 2
}

# Read a stage's figures into a dict
proc stage_figures {dir stage} {
  set path [file join $dir stage_$stage.txt]
  if {![file exists $path]} {
    puts stderr "stage_margins: $path is missing"
    exit 2
  }
  set channel [open $path]
  set figures [dict create]
  foreach line [split [read $channel] \n] {
    if {[llength $line] >= 2} {
      dict set figures [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  if {![dict exists $figures setup_wns_ps_slow] || ![string is double -strict [dict get $figures setup_wns_ps_slow]]} {
    puts stderr "stage_margins: $path has no setup_wns_ps_slow figure"
    exit 2
  }
  return $figures
}

# Hold each stage to its margin, and the loss of WNS into the next stage to the same margin
set stages {placement clock_tree global_route route}
set rows {}
set misses 0
foreach stage [lrange $stages 0 end-1] next [lrange $stages 1 end] {
  set margin [set setup_margin_$stage]
  set wns [dict get [stage_figures $report_dir $stage] setup_wns_ps_slow]
  set next_wns [dict get [stage_figures $report_dir $next] setup_wns_ps_slow]
  set shift [expr {$wns - $next_wns}]
  set verdict pass
  if {$wns < $margin} {
    set verdict "fail: WNS under the margin"
    incr misses
  } elseif {$shift > $margin} {
    set verdict "fail: the loss into $next exceeds the margin"
    incr misses
  }
  set row [format "%-13s %9.1f %11d   %-13s %9.1f %10.1f   %s" $stage $wns $margin $next $next_wns $shift $verdict]
  puts "stage_margins: $row"
  lappend rows $row
}

# Write the table
set channel [open $table_file w]
puts $channel "Setup WNS at SS by stage against the stage's margin, and the loss of WNS into the next stage (ps)"
puts $channel ""
puts $channel [format "%-13s %9s %11s   %-13s %9s %10s   %s" Stage WNS Margin "Next stage" "Next WNS" Loss Result]
foreach row $rows {
  puts $channel $row
}
close $channel
puts "stage_margins: table written to $table_file"
if {$misses > 0} {
  puts "stage_margins: FAIL, $misses stages miss their margin"
  exit 1
}
puts "stage_margins: PASS"
