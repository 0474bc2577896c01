# Heathfield mode constraints for integration

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

foreach name {DATABASE SDC OUTPUT NAME CORNERS THREADS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [list $::env(DATABASE) $::env(SDC)] {
    if {![file isfile $path]} { fail "missing $path" }
}
set_thread_count $::env(THREADS)
set views [file dirname $::env(OUTPUT)]

# Load every corner with its own libraries and parasitics
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    set variable LIBERTY_[string toupper $corner]
    if {![info exists ::env($variable)]} { fail "$variable is not set" }
    foreach library $::env($variable) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(DATABASE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/$::env(NAME)_$corner.spef
}

# Read the mode against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Resolve the budgets' reference register, which the mode finds with a sign-off procedure
set source [open $::env(SDC)]
set lines [split [read -nonewline $source] "\n"]
close $source
set written {}
set resolved 0
foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} continue
    if {[regexp {^(\s*set\s+(\S+)\s+)\[at_mean_arrival\s+(\S+)\]\s*$} $line -> head variable clock]} {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            fail "at_mean_arrival $clock gave no reference register: $words"
        }
        set pin [get_full_name [lindex $words 3]]
        lappend written "# Reference register nearest the mean arrival of $clock at [join $::env(CORNERS) {, }]"
        lappend written "${head}\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        puts "views: $clock budgets count from $pin"
        incr resolved
        continue
    }
    lappend written $line
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+)} $line -> clock]} {
        lappend written "set_propagated_clock \[get_clocks $clock\]"
    }
}
if {$resolved != 1} { fail "$::env(SDC) has $resolved budget references, not one" }

# Write the mode with its generator named
set target [open $::env(OUTPUT) w]
puts $target "# Written by flow/write_view_sdc.tcl from [file tail $::env(SDC)] on the routed block"
foreach line $written {
    puts $target $line
}
close $target
puts "views: wrote $::env(OUTPUT)"
