#!/usr/bin/env tclsh
# Bad timing views for the Liberty check's self-test

# Make a copy of a view with one fault: shift PIN TYPE PS, drop-arc PIN TYPE, drop-pin PIN, or garble
lassign $argv view output fault pin type amount
set channel [open $view]
set text [read $channel]
close $channel

proc bad_input {message} {
    puts stderr "liberty_bad_view: $message"
    exit 2
}

# Find the pin's group and, inside it, the timing group of the type
proc pin_span {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { bad_input "no pin $pin" }
    set end [string first "\n    \}\n" $text $start]
    list $start [expr {$end + 6}]
}

proc timing_span {text pin type} {
    lassign [pin_span $text $pin] pin_start pin_end
    set at [string first "timing_type : $type;" $text $pin_start]
    if {$at < 0 || $at > $pin_end} { bad_input "pin $pin has no $type arc" }
    set start [string last "timing() \{" $text $at]
    set end [string first "\n      \}\n" $text $at]
    list $start [expr {$end + 8}]
}

switch -- $fault {
    shift {
        # Add the amount to every value of the arc's first table
        lassign [timing_span $text $pin $type] start end
        set values [string first "values(\"" $text $start]
        set close [string first "\");" $text $values]
        if {$values < 0 || $close > $end} { bad_input "the $type arc of $pin has no values" }
        set numbers [string range $text [expr {$values + 8}] [expr {$close - 1}]]
        set shifted [join [lmap value [split $numbers ,] { format %.5f [expr {$value + $amount}] }] ,]
        set text [string replace $text [expr {$values + 8}] [expr {$close - 1}] $shifted]
    }
    drop-arc {
        lassign [timing_span $text $pin $type] start end
        set text [string replace $text $start [expr {$end - 1}] ""]
    }
    drop-pin {
        lassign [pin_span $text $pin] start end
        set text [string replace $text $start [expr {$end - 1}] ""]
    }
    garble {
        # Break one attribute line of the first pin
        set at [string first "capacitance : " $text [string first "pin(\"" $text]]
        if {$at < 0} { bad_input "no pin capacitance" }
        set text [string replace $text $at [expr {$at + 13}] "capacitance = "]
    }
    default {
        bad_input "unknown fault $fault"
    }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "liberty_bad_view: wrote $output with $fault $pin $type $amount"
