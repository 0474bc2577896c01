# The throttle register left out of reset, a bad input of the throttle_reset run for rtl/instruction_input.sv
/^\s*throttle <= 1'b0;$/d
