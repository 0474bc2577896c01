# Estimated against extracted slack

set endpoint_count 1000
set limit_share 0.05

proc fail {message} {
    puts "slack_correlation: FAIL $message"
    exit 1
}

foreach name {DATABASE SPEF LAYER_RC SDC LIBERTY REPORTS THREADS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [list $::env(DATABASE) $::env(SPEF) $::env(LAYER_RC) $::env(SDC) {*}$::env(LIBERTY)] {
    if {![file isfile $path]} { fail "missing $path" }
}
set_thread_count $::env(THREADS)
file mkdir $::env(REPORTS)

# Read the SS libraries and the routed database
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
puts "slack_correlation: database $::env(DATABASE)"

# Read the functional constraints with the built clock tree
# The port budgets count from the mean clock arrival, which the constraints find only once the tree is marked built.
set clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
read_sdc $::env(SDC)
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    puts "slack_correlation: clocks are ideal, because the database has no clock tree"
}
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} { fail "the constraints define no clock clk" }
set period [get_property $clock period]
puts [format "slack_correlation: %s, period %.0f ps" $::env(SDC) $period]

# List the worst endpoints with their slack
# A pin can end paths of several groups, so the list keeps its worst slack alone.
proc worst_endpoints {count} {
    set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set found {}
    foreach path [lsort -real -index 1 [lmap path $paths {
        list [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }]] {
        lassign $path name slack
        if {[dict size $found] == $count} break
        if {![dict exists $found $name]} { dict set found $name $slack }
    }
    return $found
}

# Read the slack of one endpoint, a pin or an output port
proc endpoint_slack {name} {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} { set object [get_ports -quiet $name] }
    if {[llength $object] != 1} { fail "no single pin or port named $name" }
    get_property $object slack_max
}

# Estimate the wires from the global routes, as the flow does
source $::env(LAYER_RC)
if {[catch {estimate_parasitics -global_routing} message]} {
    fail "no estimate from the global routes: $message"
}
set estimated [worst_endpoints $endpoint_count]
if {[dict size $estimated] < $endpoint_count} {
    fail "only [dict size $estimated] endpoints were timed with the estimate"
}
set estimated_worst [lindex [lsort -real [dict values $estimated]] 0]
puts [format "slack_correlation: estimated worst slack %.1f ps" $estimated_worst]

# Read the extracted parasitics
read_spef $::env(SPEF)
puts "slack_correlation: read $::env(SPEF)"

# Check that every driven net got its parasitics
# Drivers of nets without loads (chain inputs before stitching, spare tie cells) have no wire and are passed over.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n((?:[ \t]+\S+\n)*)} "$annotation\n" -> count drivers]} {
    fail "the parasitic annotation report has no list of unannotated drivers"
}
set unannotated {}
foreach driver $drivers {
    set object [get_pins -quiet $driver]
    if {[llength $object] == 0} { set object [get_ports -quiet $driver] }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] == 0} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} { lappend unannotated $driver }
}
puts "slack_correlation: $count unannotated drivers, [llength $unannotated] of them with loads"
if {[llength $unannotated]} {
    fail "nets of [llength $unannotated] drivers have no extracted parasitics in $::env(SPEF): [lrange $unannotated 0 4]"
}

# List the worst endpoints with the extracted parasitics
set extracted [worst_endpoints $endpoint_count]
set extracted_worst [lindex [lsort -real [dict values $extracted]] 0]
puts [format "slack_correlation: extracted worst slack %.1f ps" $extracted_worst]

# Fill in each list from the other view, estimating again for the second
foreach name [dict keys $estimated] {
    if {![dict exists $extracted $name]} { dict set extracted $name [endpoint_slack $name] }
}
estimate_parasitics -global_routing
set check [lindex [lsort -real [dict values [worst_endpoints 1]]] 0]
if {abs($check - $estimated_worst) > 0.01} {
    fail "the estimate was not restored after reading the SPEF ($check against $estimated_worst ps)"
}
foreach name [dict keys $extracted] {
    if {![dict exists $estimated $name]} { dict set estimated $name [endpoint_slack $name] }
}

# Compare the two views on every endpoint of either list
set report [open [file join $::env(REPORTS) slack_correlation.tsv] w]
puts $report "endpoint\testimated_ps\textracted_ps\tdifference_ps"
set largest 0.0
set largest_name ""
foreach name [lsort [dict keys $extracted]] {
    set difference [expr {[dict get $extracted $name] - [dict get $estimated $name]}]
    puts $report [format "%s\t%.2f\t%.2f\t%.2f" $name [dict get $estimated $name] [dict get $extracted $name] $difference]
    if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_name $name
    }
}
close $report
set worst_difference [expr {$extracted_worst - $estimated_worst}]
set limit [expr {$limit_share * $period}]
puts [format "slack_correlation: %d endpoints, the %d worst of each view" [dict size $extracted] $endpoint_count]
puts [format "slack_correlation: worst slack difference %+.1f ps (%.1f%% of the period)" \
    $worst_difference [expr {100.0 * abs($worst_difference) / $period}]]
puts [format "slack_correlation: largest endpoint difference %+.1f ps (%.1f%% of the period) at %s" \
    $largest [expr {100.0 * abs($largest) / $period}] $largest_name]

# Spread of the differences, for the report only
# Percentiles take the nearest rank of the absolute differences.
set sizes [lsort -real [lmap name [dict keys $extracted] {
    expr {abs([dict get $extracted $name] - [dict get $estimated $name])}
}]]
set median [lindex $sizes [expr {int(ceil(0.5 * [llength $sizes])) - 1}]]
set ninetieth [lindex $sizes [expr {int(ceil(0.9 * [llength $sizes])) - 1}]]
set over [llength [lmap size $sizes { if {$size > $limit} { set size } else continue }]]
puts [format "slack_correlation: absolute endpoint difference median %.1f ps, 90th percentile %.1f ps" $median $ninetieth]
puts [format "slack_correlation: %d of %d endpoints differ by more than %.1f ps" $over [llength $sizes] $limit]

# Write the figures
set summary [open [file join $::env(REPORTS) slack_correlation.txt] w]
puts $summary [format "slack_estimated_worst_ps %.1f" $estimated_worst]
puts $summary [format "slack_extracted_worst_ps %.1f" $extracted_worst]
puts $summary [format "slack_worst_difference_ps %.1f" $worst_difference]
puts $summary [format "slack_largest_difference_ps %.1f" $largest]
puts $summary [format "slack_largest_difference_pct %.2f" [expr {100.0 * abs($largest) / $period}]]
puts $summary [format "slack_median_difference_ps %.1f" $median]
puts $summary [format "slack_90th_percentile_difference_ps %.1f" $ninetieth]
puts $summary [format "slack_endpoints_over_limit %d" $over]
close $summary

# Judge against the limit
set misses 0
if {abs($worst_difference) > $limit} {
    puts [format "slack_correlation: MISS worst slack difference %+.1f ps" $worst_difference]
    incr misses
}
if {abs($largest) > $limit} {
    puts [format "slack_correlation: MISS largest endpoint difference %+.1f ps" $largest]
    incr misses
}
if {$misses} {
    fail [format "a slack difference is over %.1f ps, %.0f%% of the period" $limit [expr {100 * $limit_share}]]
}
puts [format "slack_correlation: PASS every difference within %.1f ps, %.0f%% of the period" $limit [expr {100 * $limit_share}]]
