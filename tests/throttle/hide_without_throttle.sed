# The hide gate without the throttle term, so that a handshake in the last throttled cycle hides the first cycle
# after the clear, a bad input of the throttle_switch run for rtl/collector_control.sv
s/^\(\s*assign dispatch_hide = dispatch_hold\) & throttle;$/\1;/
