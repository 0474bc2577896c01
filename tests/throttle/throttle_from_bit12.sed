# The throttle taken from bit 12 of a configuration packet, a bad input of the throttle_switch run for
# rtl/heathfield_pkg.sv
s/^\(\s*localparam int PACKET_THROTTLE = \)11;/\112;/
