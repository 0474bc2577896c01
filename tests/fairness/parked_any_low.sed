# No entry seen as parked by the park rule, a bad input of the park run for rtl/heathfield.sv
s/^\(  assign parked_any = \)|entry_parked;$/\11'b0;/
