# The in_order register set by a packet but never cleared by one, a bad input of the in_order_switch run for
# rtl/instruction_input.sv
s/^\(\s*in_order <= \)\(input_data\[PACKET_IN_ORDER\];\)$/\1in_order | \2/
