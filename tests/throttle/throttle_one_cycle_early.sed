# The throttle register written at the end of the packet's own cycle, from the port, a bad input of the
# throttle_switch run for rtl/instruction_input.sv
s/^\(\s*\)throttle <= input_data\[PACKET_THROTTLE\];$/\1end\
\1if (accept_config) begin\
\1  throttle <= inst_data[PACKET_THROTTLE];/
