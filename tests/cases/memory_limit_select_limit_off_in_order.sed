# The memory limit lifted in the in-order mode, a bad input of the memory limit proof for the patched issue_select.sv
s/^\(\s*result_ok = !entry_dst_valid\[e\] || (result_room && (!entry_memory\[e\] || load_room\)));/\1 || in_order));/
