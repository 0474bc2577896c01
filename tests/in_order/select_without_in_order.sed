# Issue select that ignores the in-order mode, a bad input of the in_order run for rtl/issue_select.sv
s/^\(\s*memory_ok = \)!(entry_memory\[e\] || in_order) ||/\1!entry_memory[e] ||/
