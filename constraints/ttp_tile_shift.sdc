# Sector tile, scan shift mode

# core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Hold scan_en high so that every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Shift gives every port 2000 ps each way, as at the top, and the tile keeps the rest of the 5000 ps period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set shift_max 2000
set shift_min 0

# Scan ports
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $shift_max $test_inputs
set_input_delay {*}$outside -min $shift_min $test_inputs
set_output_delay {*}$outside -max $shift_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $shift_min [get_ports {scan_out[*]}]

# Other inputs and outputs
set other_inputs [get_ports {hit_code[*] hit_left[*] hit_right[*] hit_valid hit_close hit_run hit_layer[*] cfg_wr cfg_group[*] cfg_entry[*] cfg_wdata[*] rst_n}]
set_input_delay {*}$outside -max $shift_max $other_inputs
set_input_delay {*}$outside -min $shift_min $other_inputs
set other_outputs [get_ports {sum_valid sum_window[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max $shift_max $other_outputs
set_output_delay {*}$outside -min $shift_min $other_outputs
