# The park exit's bank match of entry 13, source C inverted, a bad input for rtl/issue_buffer.sv
s/^\(        source_written\[e\]\[s\] = \)\(bank_write && bank_write_bank == entry_source_bank\[e\]\[s\]\) &&$/\1((\2) ^ (e == 13 \&\& s == 2)) \&\&/
