# Inst_ready without the reset AND, a bad input of the reset check for rtl/instruction_input.sv
s/^\(\s*assign inst_ready = ready_q\) & ~\w*;/\1;/
