# Heathfield synthesis

lassign $argv out tech collectors threads
set sources [lrange $argv 4 end]
set platform [file join $env(FLOW_HOME) platforms asap7]
set_thread_count $threads
puts "synthesis: COLLECTORS=$collectors, $threads threads, [llength $sources] sources"

# Threshold flavors and constraints, release 1.0's unless the make target names others
set flavors {LVT RVT}
if {[info exists env(HEATHFIELD_SYNTH_FLAVORS)]} {
    set flavors $env(HEATHFIELD_SYNTH_FLAVORS)
}
set sdc constraints/func.sdc
if {[info exists env(HEATHFIELD_SYNTH_SDC)]} {
    set sdc $env(HEATHFIELD_SYNTH_SDC)
}
puts "synthesis: flavors $flavors, constraints $sdc"

# Standard cells at SS, then the macros
# The first library sets the units (ps, fF), and the macros' views are in ns and pF.
foreach flavor $flavors {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob [file join $platform lib NLDM asap7sc7p5t_${family}_${flavor}_SS_nldm_*.lib*]]
    }
}
read_liberty [file join $platform lib NLDM fakeregfile_128x64.lib] [file join $platform lib NLDM fakeregfile_32x46.lib]

# Wires of the kit
read_lef -tech [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef] [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef]
read_lef [file join $platform lef fakeregfile_128x64.lef] [file join $platform lef fakeregfile_32x46.lef]
source [file join $tech layer_rc.tcl]

# Cells barred by the technology set-up
set channel [open [file join $tech dont_use.txt]]
set_dont_use [split [string trim [read $channel]] \n]
close $channel
if {[info exists env(HEATHFIELD_SYNTH_DONT_USE)]} {
    set_dont_use $env(HEATHFIELD_SYNTH_DONT_USE)
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL, with its own polarity
# Constant and equal registers stay so that the register-by-register check of the final netlist against
# the RTL can pair them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_rtl -top heathfield -parameter COLLECTORS=$collectors {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages [file join $out stages]
report_results
report_checks -path_count 5 > [file join $out timing.rpt]
report_cell_usage > [file join $out cells.rpt]
write_netlist [file join $out heathfield.v]
write_json [file join $out heathfield.json]
write_cell_counts -netlist [file join $out heathfield.v] -top heathfield [file join $out cell_counts.txt]
puts "synthesis: wrote [file join $out heathfield.v]"
