# A hidden cycle that gates the lanes' ready inside the block but shows the port's valid, a bad input of the
# throttle run for rtl/collector_control.sv
s/^\(\s*assign disp_valid = dispatch_occupied\) & ~dispatch_hide;$/\1;/
