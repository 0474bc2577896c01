# The park rule applied to an entry that is parked already, a bad input of the park run for rtl/collector_control.sv
s/^\(  assign park_needed = needs_broadcast & (waiting_full | \)(~rename_parked & parked_ready)\();\)$/\1parked_ready\2/
