# Static drop estimate of the power grid

proc fail {message} {
    puts "drop_estimate: FAIL $message"
    exit 1
}

set start [clock seconds]
foreach name {DATABASE LIBERTY SDC MACRO_MW ACTIVITY SUPPLY_V REPORTS THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [list $::env(DATABASE) $::env(SDC) {*}$::env(LIBERTY)] {
    if {![file isfile $path]} { fail "missing $path" }
}
set supply $::env(SUPPLY_V)
set activity $::env(ACTIVITY)
if {![string is double -strict $supply] || $supply <= 0.0} { fail "supply of $supply V" }
if {![string is double -strict $activity] || $activity < 0.0} { fail "activity of $activity" }
set_thread_count $::env(THREADS)
file mkdir $::env(REPORTS)

# Read the TT libraries and the layout
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
puts "drop_estimate: database $::env(DATABASE)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stop on a grid layer or cut without resistance
# A database read from DEF carries none, and the analysis would then guess it from the shapes.
set tech [ord::get_db_tech]
set missing {}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getResistance] <= 0.0} { lappend missing $name }
}
if {[llength $missing] > 0} {
    fail "no resistance on $missing; read the database back with the flow's layer settings first"
}
puts [format "drop_estimate: M4 %.3f ohm per square, V4 %.1f ohm per cut, M9 %.3f ohm per square" \
    [[$tech findLayer M4] getResistance] [[$tech findLayer V4] getResistance] [[$tech findLayer M9] getResistance]]

# Time the functional mode at its own clock period
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Give every net the stated activity
set_power_activity -global -activity $activity -duty 0.5
puts "drop_estimate: cells at $activity transitions a cycle of the fastest clock, duty 0.5"

# Add each macro's locked power to its own Liberty power
# Sign-off adds the locked figure to the macro's Liberty power at the workload, and so does this estimate.
set macro_mw $::env(MACRO_MW)
set corner [sta::cmd_corner]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {![dict exists $macro_mw [$master getName]]} { fail "no locked power for $name ([$master getName])" }
    set liberty_w [lindex [sta::instance_power [sta::find_instance $name] $corner] 3]
    set locked_w [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
    set_pdnsim_inst_power -inst $name -power [expr {$liberty_w + $locked_w}]
    puts [format "drop_estimate: %s %.3f mW locked and %.3f mW from Liberty" $name [expr {$locked_w * 1e3}] \
        [expr {$liberty_w * 1e3}]]
    lappend macros $name
}
if {[llength $macros] == 0} { fail "no macro in the layout" }

# Read the stacks to leave out
set leave_out {}
if {[info exists ::env(HEATHFIELD_DROP_LEAVE_OUT)] && $::env(HEATHFIELD_DROP_LEAVE_OUT) ne ""} {
    set list_path $::env(HEATHFIELD_DROP_LEAVE_OUT)
    if {![file isfile $list_path]} { fail "missing $list_path" }
    set source [open $list_path]
    set line_number 0
    while {[gets $source line] >= 0} {
        incr line_number
        if {[regexp {^\s*(#|$)} $line]} continue
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 11 || [lindex $fields 0] ne "stack"} {
            fail "$list_path:$line_number: unparsed line: $line"
        }
        lassign $fields - instance edge net_name row x_um y_um via pad_xmin_um pad_xmax_um distance_nm
        foreach value [list $x_um $y_um $pad_xmin_um $pad_xmax_um $distance_nm] {
            if {![string is double -strict $value]} { fail "$list_path:$line_number: not a number: $value" }
        }
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} { fail "$list_path:$line_number: no instance $instance" }
        set net [$block findNet $net_name]
        if {$net eq "NULL" || ![$net isSpecial]} { fail "$list_path:$line_number: no supply net $net_name" }
        set x [expr {round($x_um * $dbu)}]
        set y [expr {round($y_um * $dbu)}]
        set outline [$inst getBBox]
        if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} {
            fail "$list_path:$line_number: ($x_um, $y_um) lies outside $instance"
        }
        set key [list $net_name $x $y]
        if {[dict exists $leave_out $key]} { fail "$list_path:$line_number: stack listed twice" }
        dict set leave_out $key [list $line_number $instance $via \
            [expr {round($pad_xmin_um * $dbu)}] [expr {round($pad_xmax_um * $dbu)}]]
    }
    close $source
    if {[dict size $leave_out] == 0} { fail "$list_path lists no stack" }
    puts "drop_estimate: [dict size $leave_out] stacks listed in $list_path"
}

# Find the V4 via of each listed stack on its net
set found {}
foreach net_name [lsort -unique [lmap key [dict keys $leave_out] {lindex $key 0}]] {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            set key [list $net_name {*}[$box getViaXY]]
            if {[dict exists $leave_out $key]} { dict lappend found $key [list $box $via] }
        }
    }
}

# Check each via against its line, then take out its V4 cuts and M4 pad
# The edit stays in memory; the database is never written.
set removed 0
set removed_by {}
dict for {key entry} $leave_out {
    lassign $entry line_number instance via_name pad_xmin pad_xmax
    lassign $key net_name x y
    if {![dict exists $found $key]} { fail "line $line_number: no M4 via of $net_name at ($x, $y) in database units" }
    foreach match [dict get $found $key] {
        lassign $match box via
        if {[$via getName] ne $via_name} { fail "line $line_number: the via there is [$via getName], not $via_name" }
        set pad {}
        foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M4"} {
                lappend pad [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]
            }
        }
        if {[llength $pad] != 2 || abs([lindex $pad 0] - $pad_xmin) > 1 || abs([lindex $pad 1] - $pad_xmax) > 1} {
            fail "line $line_number: the M4 pad there spans $pad in database units, not $pad_xmin $pad_xmax"
        }
        odb::dbSBox_destroy $box
        incr removed
        dict incr removed_by "$instance $net_name"
    }
}
if {[dict size $leave_out] > 0} {
    puts "drop_estimate: left out $removed V4 vias with their M4 pads"
    dict for {group count} $removed_by {
        puts "drop_estimate: left out $count at $group"
    }
}

# Feed each net at its own M9 pin shapes, tiled with square sources
# The chip's grid lands on the block's M9 straps along their whole length, so every strap is held at the supply.
proc write_sources {block net_name volts path} {
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { fail "no pin $net_name" }
    set count 0
    set target [open $path w]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} continue
            set xmin [expr {double([$box xMin]) / $dbu}]
            set ymin [expr {double([$box yMin]) / $dbu}]
            set xmax [expr {double([$box xMax]) / $dbu}]
            set ymax [expr {double([$box yMax]) / $dbu}]
            set size [expr {min($xmax - $xmin, $ymax - $ymin)}]
            set steps [expr {max(1, int(ceil(max($xmax - $xmin, $ymax - $ymin) / $size)))}]
            for {set step 0} {$step < $steps} {incr step} {
                if {$xmax - $xmin >= $ymax - $ymin} {
                    set x [expr {min($xmin + ($step + 0.5) * $size, $xmax - $size / 2)}]
                    set y [expr {($ymin + $ymax) / 2}]
                } else {
                    set x [expr {($xmin + $xmax) / 2}]
                    set y [expr {min($ymin + ($step + 0.5) * $size, $ymax - $size / 2)}]
                }
                puts $target [format "%.4f, %.4f, %.4f, %.4f" $x $y $size $volts]
                incr count
            }
        }
    }
    close $target
    if {$count == 0} { fail "no M9 pin shape on $net_name" }
    return $count
}

# Analyze each rail and read the worst drop at a cell or macro
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $::env(REPORTS)/drop.txt w]
set result {}
foreach {net_name volts} [list VDD $supply VSS 0.0] {
    set sources $::env(REPORTS)/${net_name}_sources.txt
    set voltages $::env(REPORTS)/${net_name}_voltages.csv
    file delete $voltages
    set count [write_sources $block $net_name $volts $sources]
    puts "drop_estimate: $net_name fed at $count sources on its M9 pin shapes"
    if {[catch {analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages \
                    -error_file $::env(REPORTS)/${net_name}_errors.txt} message]} {
        fail "analysis of $net_name stopped: $message"
    }
    if {![file isfile $voltages]} { fail "no voltages written for $net_name" }

    set source [open $voltages]
    gets $source header
    if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} {
        fail "unexpected header in $voltages: $header"
    }
    set worst {}
    set macro_drop {}
    set rows 0
    while {[gets $source line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} { fail "unparsed line in $voltages: $line" }
        lassign $fields instance - - x y voltage
        if {![string is double -strict $voltage]} { fail "unparsed voltage in $voltages: $line" }
        set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
        if {$worst eq "" || $drop > [lindex $worst 0]} { set worst [list $drop $instance $x $y] }
        if {$instance in $macros} { dict set macro_drop $instance $drop }
        incr rows
    }
    close $source
    if {$rows == 0} { fail "no instance in $voltages" }
    lassign $worst drop instance x y
    if {$drop <= 0.0} { fail "no drop found on $net_name" }
    set line [format "%s worst %.2f mV %.3f%% at %s (%s, %s)" $net_name [expr {$drop * 1e3}] \
        [expr {$drop / $supply * 100}] $instance $x $y]
    puts "drop_estimate: $line"
    puts $summary $line
    foreach name $macros {
        if {![dict exists $macro_drop $name]} { fail "no voltage for $name on $net_name" }
        set line [format "%s macro %.2f mV %.3f%% %s" $net_name [expr {[dict get $macro_drop $name] * 1e3}] \
            [expr {[dict get $macro_drop $name] / $supply * 100}] $name]
        puts "drop_estimate: $line"
        puts $summary $line
    }
    lappend result [format "%s %.2f mV %.3f%%" $net_name [expr {$drop * 1e3}] [expr {$drop / $supply * 100}]]
}
close $summary
puts "drop_estimate: [join $result {, }] of $supply V, in [expr {[clock seconds] - $start}] s"
