# Heathfield timing view of one mode and corner

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

foreach name {DEF SDC SPEF LIBERTY MODE CORNER OUTPUT EARLY_OUTPUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
foreach path [list $::env(DEF) $::env(SDC) $::env(SPEF) {*}$::env(LIBERTY)] {
    if {![file isfile $path]} { fail "missing $path" }
}

# Read this corner alone, because with several loaded the fast view took the slow clock-to-output
foreach library $::env(LIBERTY) {
    read_liberty $library
}

# Read the routed layout and its parasitics
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeregfile_128x64 fakeregfile_32x46} {
    read_lef [file join $platform lef $lef.lef]
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Read the mode against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Find the clock port of the mode, to which every arc of the view is related
set clocks [all_clocks]
if {[llength $clocks] != 1} { fail "the mode has [llength $clocks] clocks, not one" }
set clock_port [get_full_name [lindex [get_property [lindex $clocks 0] sources] 0]]
puts "views: $::env(MODE) mode, clock port $clock_port"

# Write the block as one cell
set name [file rootname [file tail $::env(OUTPUT)]]
write_timing_model -library_name $name -cell_name [[ord::get_db_block] getName] $::env(OUTPUT).raw
set source [open $::env(OUTPUT).raw]
set text [read $source]
close $source

# Make the supplies power pins at the corner's voltage, and give the block its outline's area
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} { fail "the view has no nominal voltage" }
set supplies [format "\n  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.0);\n" $voltage]
set text [regsub {(nom_voltage\s*:\s*[0-9.]+\s*;\n)} $text "\\1$supplies"]
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : 0\\.0+;\\s*\\}"
    set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
    if {![regsub $pattern $text $replacement text]} { fail "the view has no input pin $supply to make a supply" }
}
if {![regsub -line {^(\s*area\s*:\s*)[0-9.]+\s*;?\s*$} $text "\\1$area;" text]} { fail "the view has no area" }

# Time every output at each load of the view's load axis, late and early
# The writer's clock-to-output tables are the port buffer's own table with the port net as lumped capacitance, so
# they leave out the resistance of the net between buffer and pin, and they have no early arc. The tables are
# therefore taken from the block's own timing, with the load at the pin. The parasitics are read again at each load,
# because the timer keeps the port nets reduced for the loads of its first timing and would repeat those delays.
if {![regexp {lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} \
        $text -> template axis]} {
    fail "the view has no table template of the output load"
}
set loads [lmap value [split $axis ,] { string trim $value }]
set outputs [all_outputs]
set count [expr {2 * [llength $outputs]}]
set timing {}
foreach load $loads {
    set_load $load $outputs
    read_spef $::env(SPEF)
    foreach {side check} {max late min early} {
        foreach edge {rise fall} {
            foreach path [find_timing_paths -${edge}_to $outputs -path_delay $side -group_path_count $count -endpoint_path_count 1] {
                set port [get_full_name [get_property $path endpoint]]
                dict lappend timing "$port $check cell_$edge" [format %.5f [sta::time_sta_ui [$path data_arrival_time]]]
                dict lappend timing "$port $check ${edge}_transition" \
                    [format %.5f [get_property [get_ports $port] slew_${side}_$edge]]
            }
        }
    }
    puts "views: timed [llength $outputs] outputs at $load fF"
}

# Write an output pin with its clock-to-output arc from the block's late or early timing
proc output_pin {pin timing check template axis clock_port} {
    set lines [list "    pin(\"$pin\") \{" "      direction : output;" "      capacitance : 0.0000;" "      timing() \{" \
        "        related_pin : \"$clock_port\";" "        timing_type : rising_edge;"]
    foreach table {cell_rise rise_transition cell_fall fall_transition} {
        set key "$pin $check $table"
        if {![dict exists $timing $key] || [llength [dict get $timing $key]] != [llength [split $axis ,]]} {
            fail "output $pin has no $check $table at every load"
        }
        lappend lines "        $table\($template\) \{" "          index_1(\"$axis\");" \
            "          values(\"[join [dict get $timing $key] ,]\");" "        \}"
    }
    lappend lines "      \}" "    \}"
    return $lines
}

# Make the late view and the early one, which differ in their clock-to-output arcs alone
# A library with a late and an early arc between the same pins gives the late arc to both analyses in the timer, so
# the early arcs stand in a library of their own, for the chip's minimum analysis.
set lines [split $text "\n"]
foreach check {late early} {
    set written {}
    set replaced 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin] && [string trim [lindex $lines $index+1]] eq "direction : output;"} {
            while {[lindex $lines $index] ne "    \}"} {
                if {[incr index] >= [llength $lines]} { fail "pin $pin has no end" }
            }
            lappend written {*}[output_pin $pin $timing $check $template $axis $clock_port]
            incr replaced
            continue
        }
        lappend written $line
    }
    if {$replaced != [llength $outputs]} { fail "replaced $replaced output pins of [llength $outputs]" }
    set view($check) [join $written "\n"]
}
set view(early) [regsub {^library \((\w+)\)} $view(early) {library (\1_early)}]

# Write both views
foreach {check path} [list late $::env(OUTPUT) early $::env(EARLY_OUTPUT)] {
    set target [open $path w]
    puts -nonewline $target $view($check)
    close $target
    puts "views: wrote $path, $check, $::env(MODE) mode at $::env(CORNER), [format %.2f $voltage] V, $area um2"
}
file delete $::env(OUTPUT).raw
