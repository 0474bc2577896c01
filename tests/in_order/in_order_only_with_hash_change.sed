# The in_order register written only by a packet that changes the hash, a bad input of the in_order run for
# rtl/instruction_input.sv
s/^\(\s*\)\(in_order <= input_data\[PACKET_IN_ORDER\];\)$/\1if (hash_change) \2/
