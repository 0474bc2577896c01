# The in_order register left unwritten by a packet that changes the hash, a bad input of the in_order_hash run
# for rtl/instruction_input.sv
s/^\(\s*\)\(in_order <= input_data\[PACKET_IN_ORDER\];\)$/\1if (!hash_change) \2/
