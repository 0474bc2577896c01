# Heathfield scan shift mode, release 3.2

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold scan_mode high so that the clock mux passes scan_clk alone and clk reaches no register.
set_case_analysis 1 [get_ports scan_mode]

# Hold scan_en high so that every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival scan_clk]

# Every port but the scan clock
# clk takes the same budget, although the clock mux stops it here.
set inputs [get_ports {clk rst_n scan_mode scan_en scan_in[*] inst_valid inst_data[*] disp_ready wb_valid wb_tag[*] wb_data[*]}]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 3000 $inputs
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -max 3000 [all_outputs]
