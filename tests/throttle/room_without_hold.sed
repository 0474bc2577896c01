# Collector room that counts the collector in D1 as leaving in a hidden cycle, a bad input of the throttle_warps3
# and throttle_warps6 runs for rtl/collector_control.sv
s/^\(\s*assign d1_leaving = d1_valid\) & ~dispatch_hide;$/\1;/
