# Dispatch select limited to every second cycle in place of the hidden cycle, a bad input of the throttle_ready
# run for rtl/collector_control.sv
s/^\(\s*assign dispatch_hide = \)dispatch_hold & throttle;$/\11'b0;/
s/^\(\s*dispatch_hold <= \)throttle & disp_valid & disp_ready;$/\1throttle \& ~dispatch_hold;/
s/^\(\s*ready\[c\] = busy\[c\] & all_done & ~(d1_valid & d1_select\[c\])\);$/\1 \& ~(dispatch_hold \& throttle);/
