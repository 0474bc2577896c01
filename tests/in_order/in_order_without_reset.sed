# The in_order register left out of reset, a bad input of the in_order_reset run for rtl/instruction_input.sv
/^\s*in_order <= 1'b0;$/d
