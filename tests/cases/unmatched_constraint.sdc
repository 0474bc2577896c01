# Functional constraints with one that matches nothing

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# Name a port that the design lacks
set_input_delay -clock clk 100 [get_ports wb_ready]
