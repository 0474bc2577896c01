# A parked entry without waiting room, a bad input of the in-order RTL equivalence for the patched issue_select.sv
s/^\(\s*park_ok = !entry_parked\[e\]\) || waiting_room;/\1 \&\& waiting_room;/
