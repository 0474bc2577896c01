# Routed timing in one mode at one corner, in the router's timer

proc fail {message} {
    puts "mode_timing: FAIL $message"
    exit 1
}

foreach name {DATABASE SPEF LIBERTY SDC MODE CORNER REPORT THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [list $::env(DATABASE) $::env(SPEF) $::env(SDC) {*}$::env(LIBERTY)] {
    if {![file isfile $path]} { fail "missing $path" }
}
set_thread_count $::env(THREADS)
file mkdir [file dirname $::env(REPORT)]
set label "$::env(MODE) $::env(CORNER)"

# Read the libraries of the corner and the final database with its parasitics
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "mode_timing: $label, $::env(DATABASE), $::env(SDC), $::env(SPEF)"

# Check that every loaded net has its parasitics
# Drivers of nets without loads (the spare cells' ties) have no wire and are passed over.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n((?:[ \t]+\S+\n)*)} "$annotation\n" -> count drivers]} {
    fail "the parasitic annotation report has no list of unannotated drivers"
}
set unannotated 0
foreach driver $drivers {
    set object [get_pins -quiet $driver]
    if {[llength $object] == 0} { set object [get_ports -quiet $driver] }
    set net [get_nets -quiet -of_objects $object]
    if {[llength $net] == 0} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} { incr unannotated }
}
if {$unannotated > 0 || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    fail "$label: $unannotated loaded nets have no parasitics in $::env(SPEF), or some have them in part"
}

# Report the worst paths and list every endpoint that misses hold
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 2 > $::env(REPORT).setup
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 2 > $::env(REPORT).hold
report_checks -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 -format end > $::env(REPORT).hold_misses

# Take the figures in ps
foreach {check delay} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set misses 0
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        incr misses
    }
    puts [format "mode_timing: %s %s WNS %.1f ps, TNS %.1f ps, %d endpoints below 0" $label $check $worst $total $misses]
}

# Take the same figures at the macros' data and control inputs, whose check values the macro derate sets
set macro_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        lappend macro_pins $pin
    }
}
if {[llength $macro_pins] == 0} { fail "$label: no macro input pins" }
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $macro_pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { fail "$label: no $check path ends at a macro input" }
    set misses 0
    foreach path $paths {
        if {[get_property $path slack] < 0} { incr misses }
    }
    set worst [get_property [lindex $paths 0] slack]
    puts [format "mode_timing: %s %s at the macro inputs: worst %.1f ps at %s, %d of %d timed pins below 0" $label $check \
        $worst [get_full_name [get_property [lindex $paths 0] endpoint]] $misses [llength $paths]]
}
puts "mode_timing: reports $::env(REPORT).setup, .hold and .hold_misses"
