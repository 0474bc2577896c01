# Heathfield timing view of one corner

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

foreach name {DEF SDC SPEF LIBERTY CORNER OUTPUT} {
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

# Read the functional mode against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the block as one cell
set name [file rootname [file tail $::env(OUTPUT)]]
write_timing_model -library_name $name -cell_name heathfield $::env(OUTPUT).raw

# Make the supplies power pins at the corner's voltage, and give the block its outline's area
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
set source [open $::env(OUTPUT).raw]
set text [read $source]
close $source
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} { fail "the view has no nominal voltage" }
set supplies [format "\n  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.0);\n" $voltage]
set text [regsub {(nom_voltage\s*:\s*[0-9.]+\s*;\n)} $text "\\1$supplies"]
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : 0\\.0+;\\s*\\}"
    set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
    if {![regsub $pattern $text $replacement text]} { fail "the view has no input pin $supply to make a supply" }
}
if {![regsub -line {^(\s*area\s*:\s*)[0-9.]+\s*;?\s*$} $text "\\1$area;" text]} { fail "the view has no area" }
set target [open $::env(OUTPUT) w]
puts -nonewline $target $text
close $target
file delete $::env(OUTPUT).raw
puts "views: wrote $::env(OUTPUT) at $::env(CORNER), [format %.2f $voltage] V, $area um2"
