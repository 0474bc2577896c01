# The collector in D1 counted as leaving only in a hidden cycle, a bad input of the throttle RTL equivalence for the tied collector_control.sv
s/^\(\s*assign d1_leaving = d1_valid\) & ~dispatch_hide;/\1 \& dispatch_hide;/
