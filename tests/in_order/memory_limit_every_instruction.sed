# Every writer held at the memory limit in the in-order mode, a bad input of the in_order_memory run for
# rtl/issue_select.sv
s/^\(\s*result_ok = .*\)(!entry_memory\[e\] || load_room)/\1(!(entry_memory[e] || in_order) || load_room)/
