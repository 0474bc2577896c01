# The warp in rename kept in its place for the select, a bad input of the select order proof for the fairness select
/^\s*end else if (warp_in_rename\[[vw]\]) begin$/,+1 s/select_before\[w\]\[v\] = 1'b[01];/select_before[w][v] = served_before[w][v];/
