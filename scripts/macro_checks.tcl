# Macro check values in one mode at one corner

proc fail {message} {
    puts "macro_checks: FAIL $message"
    exit 1
}

foreach name {DESIGN LIBERTY SDC MODE CORNER PINS REPORT THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set design $::env(DESIGN)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set inputs [list $design $::env(SDC) {*}$::env(LIBERTY)]
if {$spef ne ""} { lappend inputs $spef }
foreach path $inputs {
    if {![file isfile $path]} { fail "missing $path" }
}
set_thread_count $::env(THREADS)
file mkdir [file dirname $::env(REPORT)]

# Read the libraries of the corner and the design, a netlist or DEF over the kit's abstracts
# Sign-off's timer cannot read the router's database, so a layout goes to it as DEF.
foreach library $::env(LIBERTY) {
    read_liberty $library
}
set kind [file extension $design]
if {$kind eq ".odb"} {
    read_db $design
} else {
    set platform [file join $::env(FLOW_HOME) platforms asap7]
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                 fakeregfile_128x64 fakeregfile_32x46} {
        read_lef [file join $platform lef $lef.lef]
    }
    if {$kind eq ".def"} {
        read_def $design
    } else {
        read_verilog $design
        link_design heathfield
    }
}
set layout [expr {$kind in {.odb .def}}]
puts "macro_checks: $::env(MODE) mode at $::env(CORNER), design $design"

# Read the mode, against the built tree on a layout and with ideal clocks on a netlist
# The port budgets count from the mean clock arrival, which the constraints find only once the tree is marked built.
set clock_tree_built $layout
read_sdc $::env(SDC)
if {$layout} {
    set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
    read_spef $spef
    puts "macro_checks: parasitics from $spef"
}
puts "macro_checks: constraints $::env(SDC)"

# Report the worst setup and hold path to each pin, rising and falling, and take the library check line
# The report goes through a file, because sign-off's timer sends it past a Tcl variable to its log.
set report [open $::env(REPORT) w]
foreach name $::env(PINS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { fail "no single pin named $name" }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    foreach {check delay} {setup max hold min} {
        foreach edge {rise fall} {
            set part $::env(REPORT).part
            report_checks -path_delay $delay -${edge}_to $pin -format full_clock_expanded -digits 2 > $part
            set channel [open $part]
            set text [read $channel]
            close $channel
            file delete $part
            puts $report "Worst $check path, $edge, to $name in the $::env(MODE) mode at $::env(CORNER)"
            puts $report $text
            if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $check time\\s*$" $text -> value]} {
                close $report
                fail "no library $check time on the $edge path to $name in $::env(REPORT)"
            }
            puts [format "macro_checks: value %s %s %s %s %s %s %.2f" \
                $::env(MODE) $::env(CORNER) $name $cell $check $edge [expr {abs($value)}]]
        }
    }
}
close $report
puts "macro_checks: report $::env(REPORT)"
