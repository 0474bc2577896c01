# Timing of a netlist before layout

set platform [file join $::env(FLOW_HOME) platforms asap7]
set reports $::env(REPORTS)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
file mkdir $reports

# Kit views
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeregfile_128x64 fakeregfile_32x46} {
    read_lef [file join $platform lef $lef.lef]
}
foreach library $::env(LIBERTY) {
    read_liberty $library
}

# Netlist and constraints
read_verilog $::env(NETLIST)
link_design heathfield
read_sdc [file join constraints $mode.sdc]
puts "timing: $::env(NETLIST) in $mode, ideal clocks and no wire load"

# Report worst paths
report_checks -path_delay max -group_path_count 20 -format end > [file join $reports $mode.setup_ends.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > [file join $reports $mode.setup.rpt]
report_checks -path_delay min -group_path_count 3 -digits 1 > [file join $reports $mode.hold.rpt]
check_setup -verbose > [file join $reports $mode.check_setup.rpt]

# Summary
set summary [open [file join $reports $mode.summary.txt] w]
foreach {name value} [list \
    setup_wns_ps [sta::worst_slack_cmd max] \
    setup_tns_ps [sta::total_negative_slack_cmd max] \
    hold_wns_ps [sta::worst_slack_cmd min]] {
    set line [format "%s %.1f" $name [sta::time_sta_ui $value]]
    puts $summary $line
    puts "timing: $line"
}
close $summary
