# The in-order mode without the term for a warp's instruction in a collector, a bad input of the in_order run
# for rtl/issue_select.sv
s/^\(\s*memory_ok = !(entry_memory\[e\] || in_order) || (entry_older\[e\] == '0 && !warp_in_rename\[w\] && \)!warp_in_collector\[w\]);/\1(!warp_in_collector[w] || !entry_memory[e]));/
