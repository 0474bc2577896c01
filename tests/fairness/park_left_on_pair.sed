# The park left on a bank write of either register of a source's pair, a bad input for rtl/issue_buffer.sv
s/^\(        source_written\[e\]\[s\] = bank_write && \)bank_write_bank == entry_source_bank\[e\]\[s\] &&$/\1/
