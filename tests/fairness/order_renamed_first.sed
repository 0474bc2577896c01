# The warp that rename takes moved ahead of every other, a bad input of the starvation runs for rtl/issue_select.sv
/^\s*end else if (rename_valid && rename_go && rename_warp == WARP_BITS'(w)) begin$/,+3 {
  s/<= 1'b0;/<= 1'b1;/
  t
  s/<= 1'b1;/<= 1'b0;/
}
