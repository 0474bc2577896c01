# Issue select that sees the in_order register one cycle late, a bad input of the in_order_switch run for
# rtl/issue_select.sv
/^\s*logic\s*select_any;$/a\
  logic                  in_order_late;\
  always_ff @(posedge clock) in_order_late <= in_order;
s/^\(\s*memory_ok = !(entry_memory\[e\] || \)in_order)/\1in_order_late)/
