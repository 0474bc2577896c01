#!/usr/bin/env tclsh
# Scan select fault for the placed equivalence self-test

# Tie the SE pin of one register's flop high in a copy of the netlist, so it loads SI in functional mode
lassign $argv netlist register output
set channel [open $netlist]
set text [read $channel]
close $channel

# Find exactly one flop of the register, under the name that synthesis keeps
set escaped [regsub -all {\W} $register {\\&}]
set pattern "\\\\${escaped}(\\\$\\S*)? +\\("
set count [regexp -all -- $pattern $text]
if {$count != 1} {
  puts stderr "scan_select_high: $count flops of $register in $netlist, not one"
  exit 2
}
regexp -indices -- $pattern $text whole
set start [lindex $whole 0]
set end [string first ";" $text $start]
set cell [string range $text $start $end]
if {![regexp {^(\S+)} $cell -> name] || ![regexp {\.SE\(([^)]*)\)} $cell -> enable]} {
  puts stderr "scan_select_high: the flop of $register has no SE pin"
  exit 2
}

# Write the copy
regsub {\.SE\([^)]*\)} $cell ".SE(1'b1)" bad_cell
set text [string replace $text $start $end $bad_cell]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "scan_select_high: SE of $name moved from $enable to 1'b1 in $output"
