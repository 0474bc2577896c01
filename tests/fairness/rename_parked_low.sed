# An entry in rename never seen as parked, so the park rule parks a parked entry again, a bad input of the park run for rtl/issue_select.sv
s/^\(\s*rename_parked <= \)select_parked;$/\11'b0;/
