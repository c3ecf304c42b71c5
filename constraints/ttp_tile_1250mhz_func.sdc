# Sector tile, functional mode, 1.25 GHz grade

# core_clk
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test controls
# Hold scan_en low so that only mission paths are timed. Shift paths are timed by the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every tile input is launched by a top register in the band and every output is captured by one. The 773 ps that
# a flat path keeps after uncertainty are split by direction, from release 1.0's flat crossing paths. Inputs give
# 565 ps to the top, whose feeder registers drive all eight tiles across the band, and 208 ps to the tile. Outputs
# give 523 ps to the top and 250 ps to the tile, whose window sums and read-back leave registers inside the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_max 565
set output_max 523
set tile_min 0

# Hit feeder
set feeder_inputs [get_ports {hit_code[*] hit_left[*] hit_right[*] hit_valid hit_close hit_run hit_layer[*]}]
set_input_delay {*}$outside -max $input_max $feeder_inputs
set_input_delay {*}$outside -min $tile_min $feeder_inputs

# Table bus and reset
set control_inputs [get_ports {cfg_wr cfg_group[*] cfg_entry[*] cfg_wdata[*] rst_n}]
set_input_delay {*}$outside -max $input_max $control_inputs
set_input_delay {*}$outside -min $tile_min $control_inputs

# Window sums and table read-back
set sum_outputs [get_ports {sum_window[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max $output_max $sum_outputs
set_output_delay {*}$outside -min $tile_min $sum_outputs

# Window flag
# sum_valid leaves its register straight for the pin, but at the top all eight flags meet in one OR across the die
# that enables the window gate. The top therefore gets 593 ps of this path and the tile 180 ps.
set_output_delay {*}$outside -max 593 [get_ports sum_valid]
set_output_delay {*}$outside -min $tile_min [get_ports sum_valid]

# Scan ports
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $input_max $test_inputs
set_input_delay {*}$outside -min $tile_min $test_inputs
set_output_delay {*}$outside -max $output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $tile_min [get_ports {scan_out[*]}]
