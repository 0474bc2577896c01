# Routed block timing at the view's table points

proc fail {message} {
    puts "liberty_check: FAIL $message"
    exit 1
}

foreach name {LIBERTY NETLIST SPEF SDC PLAN MEASURED} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(PLAN) {*}$::env(LIBERTY)] {
    if {![file isfile $path]} { fail "missing $path" }
}

# Read the corner's libraries, the routed netlist and its parasitics
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design heathfield
read_spef $::env(SPEF)
puts "liberty_check: $::env(NETLIST) with $::env(SPEF)"

# Read the mode that the view was written from, with the clock propagated
# The budgets stay on the plain clock here, so that the delays below can replace them.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLAN)
set clock ""
foreach candidate [all_clocks] {
    if {$clock_port in [lmap source [get_property $candidate sources] { get_full_name $source }]} { set clock $candidate }
}
if {$clock eq ""} { fail "no clock on $clock_port" }
set period [get_property $clock period]

# Count every data port from the clock edge, as the view does
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $quiet} { lappend inputs $port }
}
set outputs [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

set measured [open $::env(MEASURED) w]
foreach port [get_ports *] {
    puts $measured "port [get_full_name $port] [get_property $port direction]"
}

# Take the figure at once from the worst path, since the next search frees its paths
proc worst_slack {arguments} {
    set paths [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint direction] eq "output"} {
        fail "a path runs from an input to [get_full_name $endpoint], which the check does not handle"
    }
    return [get_property $path slack]
}

proc worst_arrival {arguments} {
    set paths [find_timing_paths {*}$arguments -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]
}

# Time every arc at each table point
# The parasitics are read again at every point after the first, because the timer keeps the port nets reduced for
# the loads of its first timing and would repeat those delays at the next loads.
set input_times {}
set first 1
dict for {point settings} $points {
    set_input_transition [dict get $settings clock] [get_ports $clock_port]
    dict for {name value} [dict get $settings transitions] {
        set_input_transition $value [get_ports $name]
    }
    dict for {name value} [dict get $settings loads] {
        set_load $value [get_ports $name]
    }
    if {!$first} {
        read_spef $::env(SPEF)
    }
    set first 0
    puts "liberty_check: timing point $point, clock slew [dict get $settings clock] ps"

    # Time the inputs again only where their slews changed, since the output loads lie behind port buffers
    set slews [list [dict get $settings clock] [dict get $settings transitions]]
    if {![dict exists $input_times $slews]} {
        set times {}
        foreach port $inputs {
            set name [get_full_name $port]
            foreach edge {rise fall} {
                set slack [worst_slack [list -${edge}_from $port -path_delay max]]
                lappend times "$name setup $edge [expr {$slack eq "" ? "none" : $period - $slack}]"
                set slack [worst_slack [list -${edge}_from $port -path_delay min]]
                lappend times "$name hold $edge [expr {$slack eq "" ? "none" : -$slack}]"
            }
        }
        dict set input_times $slews $times
    }
    foreach line [dict get $input_times $slews] {
        puts $measured "measure $point $line"
    }
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach {check side} {late max early min} {
                set arrival [worst_arrival [list -${edge}_to $port -path_delay $side]]
                puts $measured "measure $point $name $check $edge [expr {$arrival eq "" ? "none" : $arrival}]"
            }
        }
    }
}
puts $measured "done"
close $measured
puts "liberty_check: wrote $::env(MEASURED)"
