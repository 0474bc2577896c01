# The empty block taken from the port's valid, which a hidden cycle clears while the dispatch register holds, a
# bad input of the throttle_switch run for rtl/heathfield.sv
s/^\(\s*assign block_empty = .*\)& ~dispatch_occupied & results_empty;$/\1\& ~disp_valid \& results_empty;/
