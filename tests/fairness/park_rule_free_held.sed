# The units of a parked entry always seen as free by the park rule, a bad input of the blocked park run for rtl/issue_select.sv
s/^\(      free_ok = \)collector_free && .*;$/\11'b1;/
