# Functional constraints with one output left unconstrained

source [file join [file dirname [info script]] .. .. constraints func.sdc]

# Drop the budget of one dispatch bit
unset_output_delay -clock clk [get_ports {disp_a[0]}]
