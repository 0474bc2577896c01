#!/usr/bin/env tclsh
# Scan chain cut for the shift simulation's self-test

# Tie the SI pin of one flop of one chain low in a copy of the netlist, so the chain breaks there
lassign $argv netlist chains_file chain position output
set channel [open $chains_file]
set name ""
set current ""
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "chain"} {
    set current [lindex $line 1]
  } elseif {[lindex $line 0] eq "flop" && $current == $chain && [lindex $line 1] == $position} {
    set name [string map {\\ {}} [lindex $line 3]]
  }
}
close $channel
if {$name eq ""} {
  puts stderr "scan_cut_chain: chain $chain has no flop at position $position"
  exit 2
}
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "\\$name " $text]
set pin [string first ".SI(" $text $start]
set end [string first ")" $text $pin]
if {$start < 0 || $pin < 0 || $end < 0} {
  puts stderr "scan_cut_chain: no SI pin of $name in $netlist"
  exit 2
}
set text [string replace $text $pin $end ".SI(1'b0)"]
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "scan_cut_chain: SI of $name, flop $position of chain $chain, tied low in $output"
