# The hold register never set, a bad input of the throttle run for rtl/collector_control.sv
s/^\(\s*dispatch_hold <= \)throttle & disp_valid & disp_ready;$/\11'b0;/
