# The throttle taken from bit 10 of a configuration packet, a bad input of the throttle run for
# rtl/heathfield_pkg.sv
s/^\(\s*localparam int PACKET_THROTTLE = \)11;/\110;/
