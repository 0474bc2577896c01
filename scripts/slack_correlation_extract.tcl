# Extraction for the slack correlation

set platform [file join $::env(FLOW_HOME) platforms asap7]

proc fail {message} {
    puts "slack_correlation: FAIL $message"
    exit 1
}

foreach name {LAYOUT SPEF THREADS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set layout $::env(LAYOUT)
set rules [file join $platform rcx_patterns.rules]
foreach path [list $layout $rules] {
    if {![file isfile $path]} { fail "missing $path" }
}
set_thread_count $::env(THREADS)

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
puts "slack_correlation: layout $layout"

# Extract with the kit's rules and write the SPEF
file mkdir [file dirname $::env(SPEF)]
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
puts "slack_correlation: wrote $::env(SPEF)"
