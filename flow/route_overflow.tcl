# Heathfield global route overflow

# Return the gcell edges over capacity in the final global route reports of a folder, as {file count} pairs.
# The router writes a report only where edges are over, and the numbered reports of its middle rounds are left out.
proc route_overflow {dir} {
  set found {}
  foreach path [lsort [glob -nocomplain -directory $dir congestion.rpt congestion_post_*.rpt]] {
    set channel [open $path]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$count > 0} {
      lappend found [list [file tail $path] $count]
    }
  }
  return $found
}

# Report a folder's overflow when run on its own
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
  if {[llength $::argv] != 1 || ![file isdirectory [lindex $::argv 0]]} {
    puts stderr "usage: route_overflow.tcl REPORT_DIR"
    exit 2
  }
  set found [route_overflow [lindex $::argv 0]]
  foreach entry $found {
    puts "route_overflow: [lindex $entry 0]: [lindex $entry 1] gcell edges over capacity"
  }
  if {[llength $found] > 0} {
    puts "route_overflow: FAIL"
    exit 1
  }
  puts "route_overflow: PASS, no gcell edge over capacity"
}
