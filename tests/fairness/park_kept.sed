# A parked entry kept parked until it is renamed, a bad input of the parked writer run for rtl/issue_buffer.sv
s/^\(        waiting_next\[e\] = \)source_waiting\[e\] & ~source_written\[e\];$/\1source_waiting[e];/
