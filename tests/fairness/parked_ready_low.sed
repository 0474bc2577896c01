# No parked entry seen as ready by the park rule, a bad input of the park run for rtl/issue_select.sv
s/^\(  assign parked_ready = \)ready_parked != '0;$/\11'b0;/
