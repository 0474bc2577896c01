# A hidden cycle that gates the port's valid but not the lanes' ready inside the block, a bad input of the
# throttle run for rtl/collector_control.sv
s/^\(\s*assign dispatch_ready = disp_ready\) & ~dispatch_hide;$/\1;/
