# Hold buffers on the worst FF hold path into each macro's write pins
# Reads one final database with its SPEF at the FF corner in the functional mode. For each macro it prints the write
# pins timed, the hold buffers on their worst paths, and the mean data arrival of those paths without the buffers.

proc fail {message} {
    puts "hold_buffer_paths: FAIL $message"
    exit 1
}
foreach name {DATABASE SPEF SDC LIBERTY THREADS LABEL} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach path [list $::env(DATABASE) $::env(SPEF) $::env(SDC) {*}$::env(LIBERTY)] {
    if {![file isfile $path]} { fail "missing $path" }
}
set_thread_count $::env(THREADS)
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Count the hold buffers on a path and the delay of the rest of its data path
proc path_figures {path} {
    set holds 0
    set hold_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        set inst [lindex [split $name /] 0]
        if {[string match "hold*" $inst] && [string match "*/Y" $name] && $previous ne ""} {
            incr holds
            set hold_delay [expr {$hold_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    list $holds [expr {[get_property $path arrival] - $hold_delay}]
}

proc group {label pins} {
    if {[llength $pins] == 0} { fail "$label has no pins" }
    set paths [find_timing_paths -to $pins -path_delay min -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set holds 0
    set bare 0.0
    foreach path $paths {
        lassign [path_figures $path] count delay
        incr holds $count
        set bare [expr {$bare + $delay}]
    }
    set count [llength $paths]
    puts [format "hold_buffer_paths: %s %s: %d endpoints, %d hold buffers on their worst FF hold paths, data arrival without them %.1f ps on average" \
        $::env(LABEL) $label $count $holds [expr {$count ? [expr {$bare / $count}] : 0}]]
}

foreach inst [get_cells -hierarchical *u_macro] {
    set name [get_full_name $inst]
    set pins [get_pins -quiet $name/wdata_in*]
    lappend pins {*}[get_pins -quiet $name/waddr_in*]
    group [regsub {\.g_\w+\.u_macro$} $name ""] $pins
}
