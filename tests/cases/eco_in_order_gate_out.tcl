#!/usr/bin/env tclsh
# Memory gate fault for the in-order equivalence self-test

# Take one entry's memory gate out of a copy of the netlist and join its loads to the memory bit again
lassign $argv netlist entry output
set channel [open $netlist]
set text [read $channel]
close $channel

# Find the gate and the memory bit on its A pin
set gate "eco_in_order_memory_gate_$entry"
set net "eco_in_order_memory_$entry"
set pattern "\\m$gate +\\(\[^;\]*;"
if {[regexp -all -- $pattern $text] != 1 || ![regexp -- $pattern $text cell]} {
  puts stderr "eco_in_order_gate_out: no single cell $gate in $netlist"
  exit 2
}
if {![regexp {\.A\(([^)]*)\)} $cell -> memory]} {
  puts stderr "eco_in_order_gate_out: $gate has no A pin"
  exit 2
}

# Drop the gate and its net, and put the memory bit on the loads
regsub -- "\[^\n\]*$pattern\n" $text {} text
regsub -line -- "^\\s*wire $net;\\s*\n" $text {} text
set loads [regsub -all -- "\\($net\\)" $text "([string trim $memory])" text]
if {$loads == 0} {
  puts stderr "eco_in_order_gate_out: $net has no loads in $netlist"
  exit 2
}

# Write the copy
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "eco_in_order_gate_out: $gate taken out, [string trim $memory] back on $loads pins, written to $output"
