# The hold and hide gates fed from a copy of the throttle register one cycle late, a bad input of the
# throttle_switch run for rtl/collector_control.sv
/^\s*logic\s*d1_leaving;$/a\
  logic                       throttle_late;\
  always_ff @(posedge clock) throttle_late <= throttle;
s/^\(\s*assign dispatch_hide = dispatch_hold & \)throttle;$/\1throttle_late;/
s/^\(\s*dispatch_hold <= \)throttle\( & disp_valid & disp_ready;\)$/\1throttle_late\2/
