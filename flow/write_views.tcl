# Heathfield layout views

proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

foreach name {DATABASE VIEWS NAME LIBERTY CORNERS RC_MODELS THREADS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set rules [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
foreach path [list $::env(DATABASE) $rules {*}$::env(LIBERTY)] {
    if {![file isfile $path]} { fail "missing $path" }
}
set_thread_count $::env(THREADS)
set views $::env(VIEWS)
set name $::env(NAME)

# Read the libraries and the final database
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
puts "views: database $::env(DATABASE)"

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $views/work/abstract.lef

# Free M9 for the chip grid, which lands on the block's supply straps there
set source [open $views/work/abstract.lef]
set target [open $views/$name.lef w]
set skip 0
set in_obs 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { set skip [expr {$layer eq "M9"}] }
    if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
    if {!$skip} { puts $target $line }
}
close $source
close $target
puts "views: wrote $views/$name.lef"

# List every pin shape of the database for the abstract check
set pins [open $views/work/database_pins.txt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts $pins [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $pins [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                [[$box getTechLayer] getName] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}
close $pins

# Write the layout for the timing views, which are written outside the router
write_def $views/work/$name.def

# Leave the fill, decap and tap cells out of the timing netlist, since they have no Liberty cell
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} continue
        if {[llength [get_lib_cells -quiet [$master getName]]] == 0} { lappend physical_only [$master getName] }
    }
}
puts "views: left out of $name.v: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $views/$name.v
write_verilog -include_pwr_gnd $views/${name}_pg.v

# Extract the routed wires once a corner
foreach {corner model} $::env(RC_MODELS) {
    if {$corner ni $::env(CORNERS)} { fail "no corner $corner" }
    define_process_corner -ext_model_index $model X
    extract_parasitics -ext_model_file $rules
    write_spef $views/${name}_$corner.spef
    puts "views: wrote $views/${name}_$corner.spef with model $model of the rules"
}
foreach corner $::env(CORNERS) {
    if {![file isfile $views/${name}_$corner.spef]} { fail "no extraction model for $corner" }
}
