# Layer RC against extraction

set platform [file join $::env(FLOW_HOME) platforms asap7]
set layers {M2 M3 M4 M5 M6 M7}
set limit_pct 10.0

proc fail {message} {
    puts "rc_correlation: FAIL $message"
    exit 1
}

foreach name {LAYOUT LAYER_RC REPORTS THREADS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set layout $::env(LAYOUT)
set layer_rc $::env(LAYER_RC)
set reports $::env(REPORTS)
set rules [file join $platform rcx_patterns.rules]
foreach path [list $layout $layer_rc $rules] {
    if {![file isfile $path]} { fail "missing $path" }
}
set_thread_count $::env(THREADS)
file mkdir $reports

# Read the set-up values in kohm/um and fF/um
set setup {}
set channel [open $layer_rc]
set text [read $channel]
close $channel
foreach layer $layers {
    set pattern "^\\s*set_layer_rc\\s+-layer\\s+$layer\\s+-resistance\\s+(\\S+)\\s+-capacitance\\s+(\\S+)\\s*$"
    if {![regexp -line $pattern $text -> resistance capacitance]} {
        fail "$layer_rc has no set_layer_rc line for $layer"
    }
    if {![string is double -strict $resistance] || ![string is double -strict $capacitance]} {
        fail "$layer_rc gives $layer values that are not numbers"
    }
    dict set setup $layer [list $resistance $capacitance]
}
puts "rc_correlation: set-up values from $layer_rc"

# Read the routed layout
if {[file extension $layout] eq ".def"} {
    read_lef [file join $platform lef asap7_tech_1x_201209.lef]
    foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
                 fakeregfile_128x64 fakeregfile_32x46} {
        read_lef [file join $platform lef $lef.lef]
    }
    read_def $layout
} else {
    read_db $layout
}
puts "rc_correlation: layout $layout"

# Extract with the kit's rules, one resistor for each wire shape
# Merging is turned off, so that every resistor lies on one layer and can be measured against its shape.
extract_parasitics -ext_model_file $rules -max_res 0
puts "rc_correlation: extracted with $rules"

# Collect each wire shape's length, resistance and capacitance
# A shape's capacitance is its ground part plus every coupling at its node, as the estimate lumps both.
set block [ord::get_db_block]
set measured {}
set dbu [$block getDbUnitsPerMicron]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set segments [$net getRSegs]
    if {[llength $segments] == 0} continue
    incr nets
    foreach segment $segments {
        set shape_id [$segment getShapeId]
        if {$shape_id <= 0} continue
        set shape [$wire getShape $shape_id]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} continue
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($dbu)}]
        if {$length <= 0} continue
        set resistance [expr {[$segment getResistance 0] / 1000.0}]
        set capacitance [$segment getCapacitance 0 1.0]
        dict lappend measured $layer [list [expr {$resistance / $length}] [expr {$capacitance / $length}] $length]
    }
}
if {$nets == 0} { fail "no routed net was extracted" }
puts "rc_correlation: $nets routed nets"

# Take the median per um, each shape weighted by its length
proc weighted_median {samples index} {
    set total 0.0
    foreach sample $samples { set total [expr {$total + [lindex $sample 2]}] }
    set sum 0.0
    foreach sample [lsort -real -index $index $samples] {
        set sum [expr {$sum + [lindex $sample 2]}]
        if {$sum >= $total / 2} { return [lindex $sample $index] }
    }
}

# Compare each layer with its set-up values
set summary [open [file join $reports rc_correlation.txt] w]
set misses {}
foreach layer $layers {
    if {![dict exists $measured $layer]} {
        lappend misses "$layer has no routed wire"
        continue
    }
    set samples [dict get $measured $layer]
    set length 0.0
    foreach sample $samples { set length [expr {$length + [lindex $sample 2]}] }
    lassign [dict get $setup $layer] setup_resistance setup_capacitance
    set resistance [weighted_median $samples 0]
    set capacitance [weighted_median $samples 1]
    set resistance_error [expr {100.0 * ($resistance / $setup_resistance - 1)}]
    set capacitance_error [expr {100.0 * ($capacitance / $setup_capacitance - 1)}]
    puts [format "rc_correlation: %s, %d shapes, %.0f um: R %.4e kohm/um against %.4e (%+.1f%%), C %.4f fF/um against %.4f (%+.1f%%)" \
        $layer [llength $samples] $length $resistance $setup_resistance $resistance_error \
        $capacitance $setup_capacitance $capacitance_error]
    puts $summary [format "rc_%s_resistance_error_pct %.1f" $layer $resistance_error]
    puts $summary [format "rc_%s_capacitance_error_pct %.1f" $layer $capacitance_error]
    if {abs($resistance_error) > $limit_pct} {
        lappend misses [format "%s resistance %+.1f%%" $layer $resistance_error]
    }
    if {abs($capacitance_error) > $limit_pct} {
        lappend misses [format "%s capacitance %+.1f%%" $layer $capacitance_error]
    }
}
close $summary

# Judge against the limit
foreach miss $misses {
    puts "rc_correlation: MISS $miss"
}
if {[llength $misses]} {
    fail "[llength $misses] layer values are off by more than $limit_pct% (median)"
}
puts "rc_correlation: PASS every layer M2 to M7 within $limit_pct% (median)"
