# The hold register set by any valid cycle, with or without disp_ready, a bad input of the throttle_ready run for
# rtl/collector_control.sv
s/^\(\s*dispatch_hold <= throttle & disp_valid\) & disp_ready;$/\1;/
