# Clock leaf load and skew at SS

proc fail {message} {
    puts "clock_leaf: FAIL $message"
    exit 1
}

foreach name {DATABASE SPEF SDC LIBERTY LEAF FIGURES THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [list $::env(DATABASE) $::env(SPEF) $::env(SDC) {*}$::env(LIBERTY)] {
    if {![file isfile $path]} { fail "missing $path" }
}
set_thread_count $::env(THREADS)

# Read the SS libraries, the layout and its extracted wires
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "clock_leaf: $::env(DATABASE) with $::env(SPEF)"

# Find the leaf net, its driver and its sinks
set leaf $::env(LEAF)
set net [get_nets -quiet $leaf]
if {[llength $net] != 1} { fail "the layout has no net $leaf" }
set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
if {[llength $driver] != 1} { fail "net $leaf has [llength $driver] drivers" }
set sinks [lsort [lmap pin [get_pins -of_objects $net -filter "direction == input"] { get_full_name $pin }]]
if {![llength $sinks]} { fail "net $leaf has no sink" }
puts "clock_leaf: $leaf is driven by [get_full_name $driver] and has [llength $sinks] sinks"

# Take the pin and wire capacitance of the net from the timer's net report
with_output_to_variable text { report_net -digits 4 $leaf }
foreach {key pattern} {pin {Pin capacitance:\s+(-?[0-9.]+)(?:-(-?[0-9.]+))?} \
                       wire {Wire capacitance:\s+(-?[0-9.]+)(?:-(-?[0-9.]+))?} \
                       total {Total capacitance:\s+(-?[0-9.]+)(?:-(-?[0-9.]+))?}} {
    if {![regexp $pattern $text -> low high]} { fail "the net report of $leaf has no [string totitle $key] capacitance line" }
    if {$high eq ""} { set high $low }
    set capacitance($key) $high
}

# Measure each sink's clock latency, midway between its early and late arrival
set head "(clk ^) r "
set latencies {}
foreach sink $sinks {
    with_output_to_variable text [list report_arrival -digits 3 $sink]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        fail "no rising clk arrival at $sink"
    }
    dict set latencies $sink [expr {($early + $late) / 2}]
}
set times [dict values $latencies]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]

# Write the figures
set channel [open $::env(FIGURES) w]
puts $channel "database $::env(DATABASE)"
puts $channel "spef $::env(SPEF)"
puts $channel "leaf $leaf"
puts $channel "driver [get_full_name $driver]"
puts $channel "sinks [llength $sinks]"
puts $channel "pin_capacitance_ff $capacitance(pin)"
puts $channel "wire_capacitance_ff $capacitance(wire)"
puts $channel "total_capacitance_ff $capacitance(total)"
puts $channel [format "latency_min_ps %.1f" $earliest]
puts $channel [format "latency_max_ps %.1f" $latest]
puts $channel [format "spread_ps %.1f" [expr {$latest - $earliest}]]
dict for {sink time} $latencies {
    puts $channel [format "sink %s %.1f" $sink $time]
}
close $channel
puts [format "clock_leaf: pin %.2f fF, wire %.2f fF, latency %.1f to %.1f ps, spread %.1f ps" \
    $capacitance(pin) $capacitance(wire) $earliest $latest [expr {$latest - $earliest}]]
puts "clock_leaf: figures written to $::env(FIGURES)"
