# Every parked entry seen as ready by the park rule, also one that cannot issue, a bad input of the blocked park run for rtl/issue_select.sv
s/^\(      ready_parked\[e\] = \)entry_valid\[e\] && entry_parked\[e\] && .*;$/\1entry_parked[e];/
