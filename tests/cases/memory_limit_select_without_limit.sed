# Result room without the memory limit, a bad input of the memory limit proof for rtl/issue_select.sv
s/^\(\s*result_ok = !entry_dst_valid\[e\] || \)(result_room && (!entry_memory\[e\] || load_room));/\1result_room;/
