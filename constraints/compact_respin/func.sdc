# Heathfield functional mode, release 3.2

# Shader clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_mode low so that the clock mux passes clk alone and scan_clk reaches no register.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low so that the scan flops take functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register-file macros by 10% because they have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
# Raise their setup and hold checks by 10% too, early as well as late, because the hold check takes the early factor.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Writeback
set_input_delay {*}$outside -min 0 [get_ports {wb_valid wb_tag[*] wb_data[*]}]
set_input_delay {*}$outside -max 590 [get_ports {wb_valid wb_tag[*] wb_data[*]}]

# Instruction input
set_input_delay {*}$outside -min 0 [get_ports {inst_valid inst_data[*]}]
set_input_delay {*}$outside -max 530 [get_ports {inst_valid inst_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports inst_ready]
set_output_delay {*}$outside -max 530 [get_ports inst_ready]

# Dispatch
set_input_delay {*}$outside -min 0 [get_ports disp_ready]
set_input_delay {*}$outside -max 470 [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports {disp_valid disp_a[*] disp_b[*] disp_c[*] disp_ctrl[*]}]
set_output_delay {*}$outside -max 470 [get_ports {disp_valid disp_a[*] disp_b[*] disp_c[*] disp_ctrl[*]}]

# Credits
set_output_delay {*}$outside -min 0 [get_ports {credit_return[*]}]
set_output_delay {*}$outside -max 530 [get_ports {credit_return[*]}]

# Reset and test ports
# scan_clk takes the same budget, although the clock mux stops it here.
set test_inputs [get_ports {rst_n scan_clk scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 $test_inputs
set_input_delay {*}$outside -max 590 $test_inputs
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 530 [get_ports {scan_out[*]}]
