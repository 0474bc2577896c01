# The warp in rename ahead of every other for the select, a listed miss of the starvation runs for rtl/issue_select.sv
/^\s*end else if (warp_in_rename\[v\]) begin$/,+3 {
  s/select_before\[w\]\[v\] = 1'b1;/select_before[w][v] = 1'b0;/
  t
  s/select_before\[w\]\[v\] = 1'b0;/select_before[w][v] = 1'b1;/
}
