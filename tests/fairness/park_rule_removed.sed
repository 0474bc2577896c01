# The park rule of release 3.2 removed, a bad input of the park run for rtl/collector_control.sv
s/^\(  assign park_needed = needs_broadcast & \)(waiting_full | (~rename_parked & parked_ready));$/\1waiting_full;/
