# Clock tree targets at SS

proc fail {message} {
    puts "clock_targets: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

foreach name {DATABASE SDC LIBERTY REPORTS THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set spef [setting SPEF ""]
set estimate [setting ESTIMATE placement]
set layer_rc [setting LAYER_RC ""]
set insertion_limit [setting INSERTION_LIMIT 300]
set spread_limit [setting PORT_SPREAD_LIMIT 30]
set unshared_limit [setting UNSHARED_LIMIT 150]
set path_count [setting PATH_COUNT 1000]
# UNSHARED_LIMIT=report measures the latency below the common pin without holding it to a limit.
if {$unshared_limit ne "report" && ![string is double -strict $unshared_limit]} {
    fail "UNSHARED_LIMIT must be a number of ps or report, not $unshared_limit"
}
set inputs [list $::env(DATABASE) $::env(SDC) {*}$::env(LIBERTY)]
if {$spef ne ""} {
    lappend inputs $spef
} elseif {$estimate ni {placement global_routing}} {
    fail "ESTIMATE must be placement or global_routing, not $estimate"
} elseif {$layer_rc eq ""} {
    fail "LAYER_RC is not set, and the wires must be estimated without a SPEF"
} else {
    lappend inputs $layer_rc
}
foreach path $inputs {
    if {![file isfile $path]} { fail "missing $path" }
}
set_thread_count $::env(THREADS)
file mkdir $::env(REPORTS)

# Read the SS libraries and the database
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
puts "clock_targets: database $::env(DATABASE)"

# Read the functional constraints with propagated clocks
# The port budgets count from the mean clock arrival, which the constraints find only once the tree is marked built.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet clk]] != 1} { fail "the constraints define no clock clk" }
puts "clock_targets: constraints $::env(SDC), clocks propagated"

# Annotate the wires
if {$spef ne ""} {
    read_spef $spef
    puts "clock_targets: parasitics from $spef"
} else {
    source $layer_rc
    if {[catch {estimate_parasitics -$estimate} message]} {
        fail "no $estimate estimate: $message"
    }
    puts "clock_targets: parasitics estimated from the [string map {_ { }} $estimate] with $layer_rc"
}

# Check that every loaded net has its parasitics
# Drivers of nets without loads (the spare cells' open outputs) have no wire and are passed over.
if {$spef ne ""} {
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
    puts "clock_targets: $count unannotated drivers, [llength $unannotated] of them with loads"
    if {[llength $unannotated]} {
        fail "nets of [llength $unannotated] drivers have no parasitics in $spef: [lrange $unannotated 0 4]"
    }
}

# Measure the insertion delay of every register
# Each latency is midway between the early and the late arrival, as the stage figures take it. The sinks leave out
# the macros and clock gates, and the spare flops whose clock pins are tied low. A spare flop that a metal-only ECO
# put on a clock leaf counts as a register.
source [file join [file dirname [info script]] .. flow stage_report.tcl]
set sinks [::clock_arrival::sinks clk]
if {[dict size $sinks] != 1} { fail "expected one corner of register latencies, found [dict size $sinks]" }
set latencies {}
dict for {pin time} [lindex $sinks 1] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {^(spare_[0-9]+_[a-z0-9]+_[0-9]+)/} $name -> spare]} {
        set clock_net [[[[ord::get_db_block] findInst $spare] findITerm CLK] getNet]
        if {$clock_net eq "NULL" || [string match spare_*_tie_low [$clock_net getName]]} continue
    }
    dict set latencies $name $time
}
if {[dict size $latencies] == 0} { fail "no register clock pin has a clock arrival" }
set times [dict values $latencies]
set insertion_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set insertion_min [tcl::mathfunc::min {*}$times]
set insertion_max [tcl::mathfunc::max {*}$times]
puts [format "clock_targets: mean insertion %.1f ps over %d registers (min %.1f, max %.1f ps)" \
    $insertion_mean [llength $times] $insertion_min $insertion_max]

# Measure the spread over the port registers
# The database escapes the brackets of bus register names, and the timer does not.
set port_pins [dict map {name found} [port_register_pins] { set name [string map {\\ {}} $name]; set found }]
if {[dict size $port_pins] == 0} { fail "no register is reached from a port through logic" }
set port_times {}
set without {}
foreach name [dict keys $port_pins] {
    if {[dict exists $latencies $name]} {
        dict set port_times $name [dict get $latencies $name]
    } else {
        lappend without $name
    }
}
if {[llength $without]} {
    fail "[llength $without] of [dict size $port_pins] port registers have no clock arrival: [lrange [lsort $without] 0 4]"
}
set port_early ""
set port_late ""
dict for {name time} $port_times {
    if {$port_early eq "" || $time < [dict get $port_times $port_early]} { set port_early $name }
    if {$port_late eq "" || $time > [dict get $port_times $port_late]} { set port_late $name }
}
set port_spread [expr {[dict get $port_times $port_late] - [dict get $port_times $port_early]}]
puts [format "clock_targets: port register spread %.1f ps over %d registers (%s at %.1f ps, %s at %.1f ps)" \
    $port_spread [dict size $port_times] $port_early [dict get $port_times $port_early] \
    $port_late [dict get $port_times $port_late]]

# Report the worst setup paths with their clock paths in full
puts "clock_targets: reporting the $path_count worst setup endpoints"
with_output_to_variable text {
    report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -digits 3
}

# Split each path into its launch clock path, data path and capture clock path
# The launch clock path ends at the startpoint's clock pin, or before the input delay of a port, which counts from
# the reference register of the constraints. The capture clock path ends at the first line that names no pin.
set pin_line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\([^)]*\)\s*$}
set paths {}
set state none
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^Startpoint:\s+(\S+)} $line -> start]} {
        set state start
        set launch {}
        set capture {}
        set endpoint ""
        continue
    }
    if {$state eq "none"} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+slack\s+\((MET|VIOLATED)\)} $line -> slack]} {
        if {$state ne "required" || ![llength $launch] || ![llength $capture] || $endpoint eq ""} {
            fail "report line $number: the path from $start has no launch clock path, capture clock path or endpoint"
        }
        lappend paths [list $endpoint $slack $launch $capture]
        set state none
        continue
    }
    set is_pin [regexp $pin_line $line -> delay time pin]
    switch $state {
        start {
            if {[regexp {^\s*\S+\s+\S+\s+clock \S+ \((rise|fall) edge\)} $line]} { set state launch }
        }
        launch {
            if {$is_pin} {
                lappend launch [list $pin $time]
                if {[string first "$start/" $pin] == 0} { set state data }
            } elseif {[string match "*input external delay*" $line]} {
                set state data
            } elseif {![regexp {clock (source latency|network delay)} $line]} {
                fail "report line $number: cannot parse '[string trim $line]' in the launch clock path from $start"
            }
        }
        data {
            if {$is_pin} {
                set endpoint $pin
            } elseif {[string match "*data arrival time*" $line]} {
                set state edge
            }
        }
        edge {
            if {[regexp {^\s*\S+\s+\S+\s+clock \S+ \((rise|fall) edge\)} $line]} { set state capture }
        }
        capture {
            if {$is_pin} {
                lappend capture [list $pin $time]
            } elseif {![regexp {clock (source latency|network delay)} $line] || [llength $capture]} {
                set state required
            }
        }
    }
}
if {[llength $paths] == 0} { fail "the report holds no setup path" }

# Keep the worst path of each endpoint
set found {}
foreach path [lsort -real -index 1 $paths] {
    if {![dict exists $found [lindex $path 0]]} { dict set found [lindex $path 0] $path }
}
if {[dict size $found] < $path_count} {
    fail "only [dict size $found] setup endpoints were reported, not $path_count"
}
set worst [lrange [lsort -real -index 1 [dict values $found]] 0 [expr {$path_count - 1}]]
puts "clock_targets: parsed [llength $paths] paths, kept the worst of each endpoint"

# Measure the latency below the last common pin of each path's launch and capture clock paths
set table [open [file join $::env(REPORTS) clock_targets_paths.tsv] w]
puts $table "endpoint\tslack_ps\tlaunch_below_common_ps\tcapture_below_common_ps\tcommon_pin"
set unshared_max -1.0
set unshared_sum 0.0
set unshared_worst ""
foreach path $worst {
    lassign $path endpoint slack launch capture
    set common -1
    foreach launch_point $launch capture_point $capture {
        if {$launch_point eq "" || $capture_point eq ""} break
        if {[lindex $launch_point 0] ne [lindex $capture_point 0]} break
        incr common
    }
    if {$common < 0} { fail "the clock paths of $endpoint share no pin" }
    set common_pin [lindex $launch $common 0]
    set launch_below [expr {[lindex $launch end 1] - [lindex $launch $common 1]}]
    set capture_below [expr {[lindex $capture end 1] - [lindex $capture $common 1]}]
    set unshared [expr {max($launch_below, $capture_below)}]
    puts $table [format "%s\t%.3f\t%.3f\t%.3f\t%s" $endpoint $slack $launch_below $capture_below $common_pin]
    set unshared_sum [expr {$unshared_sum + $unshared}]
    if {$unshared > $unshared_max} {
        set unshared_max $unshared
        set unshared_worst [list $endpoint $common_pin $launch_below $capture_below]
    }
}
close $table
set unshared_mean [expr {$unshared_sum / [llength $worst]}]
set last_slack [lindex $worst end 1]
puts [format "clock_targets: latency below the common pin on the %d worst setup paths: max %.1f ps, mean %.1f ps" \
    [llength $worst] $unshared_max $unshared_mean]
puts [format "clock_targets: largest at %s below %s (launch %.1f ps, capture %.1f ps)" {*}$unshared_worst]
puts [format "clock_targets: slack of path %d is %.1f ps, of path 1 %.1f ps" [llength $worst] $last_slack [lindex $worst 0 1]]

# Write the figures
set summary [open [file join $::env(REPORTS) clock_targets.txt] w]
puts $summary [format "insertion_mean_ps %.1f" $insertion_mean]
puts $summary [format "insertion_min_ps %.1f" $insertion_min]
puts $summary [format "insertion_max_ps %.1f" $insertion_max]
puts $summary "registers [llength $times]"
puts $summary [format "port_register_spread_ps %.1f" $port_spread]
puts $summary "port_registers [dict size $port_times]"
puts $summary [format "unshared_latency_max_ps %.1f" $unshared_max]
puts $summary [format "unshared_latency_mean_ps %.1f" $unshared_mean]
puts $summary "setup_paths [llength $worst]"
puts $summary [format "setup_path_%d_slack_ps %.1f" [llength $worst] $last_slack]
close $summary
puts "clock_targets: wrote [file join $::env(REPORTS) clock_targets.txt] and clock_targets_paths.tsv"

# Judge against the targets
set missed {}
if {$insertion_mean > $insertion_limit} {
    puts [format "clock_targets: MISS mean insertion %.1f ps is above %s ps" $insertion_mean $insertion_limit]
    lappend missed "mean insertion"
}
if {$port_spread > $spread_limit} {
    puts [format "clock_targets: MISS port register spread %.1f ps is above %s ps" $port_spread $spread_limit]
    lappend missed "port register spread"
}
if {$unshared_limit eq "report"} {
    puts [format "clock_targets: latency below the common pin %.1f ps is reported, not judged" $unshared_max]
} elseif {$unshared_max > $unshared_limit} {
    puts [format "clock_targets: MISS latency below the common pin %.1f ps is above %s ps" $unshared_max $unshared_limit]
    lappend missed "latency below the common pin"
}
if {[llength $missed]} {
    fail "[join $missed {, }] over target"
}
if {$unshared_limit eq "report"} {
    puts [format "clock_targets: PASS mean insertion %.1f ps, port register spread %.1f ps" $insertion_mean $port_spread]
} else {
    puts [format "clock_targets: PASS mean insertion %.1f ps, port register spread %.1f ps, latency below the common pin %.1f ps" \
        $insertion_mean $port_spread $unshared_max]
}
