# The end of an instruction without a destination taken from the register's valid bit and the lanes' ready, which
# also meet in a hidden cycle, a bad input of the throttle run for rtl/collector_control.sv
s/^\(\s*assign dispatch_done = \)disp_valid & disp_ready\( & .*\)$/\1dispatch_occupied \& disp_ready\2/
