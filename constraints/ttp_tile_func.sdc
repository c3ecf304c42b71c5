# Sector tile, functional mode

# core_clk
create_clock -name core_clk -period 889 [get_ports core_clk]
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
# Every tile input is launched by a top register in the band and every output is captured by one. Of the
# 862 ps that a flat path keeps after uncertainty, 500 ps go to the top (clock to output, up to 110 um of
# buffered wire across the band, skew between top and tile registers) and 362 ps to the tile (edge wire and flop).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set tile_max 500
set tile_min 0

# Hit feeder
set feeder_inputs [get_ports {hit_code[*] hit_left[*] hit_right[*] hit_valid hit_close hit_run hit_layer[*]}]
set_input_delay {*}$outside -max $tile_max $feeder_inputs
set_input_delay {*}$outside -min $tile_min $feeder_inputs

# Table bus and reset
set control_inputs [get_ports {cfg_wr cfg_group[*] cfg_entry[*] cfg_wdata[*] rst_n}]
set_input_delay {*}$outside -max $tile_max $control_inputs
set_input_delay {*}$outside -min $tile_min $control_inputs

# Window sums and table read-back
set sum_outputs [get_ports {sum_valid sum_window[*] cfg_rdata[*]}]
set_output_delay {*}$outside -max $tile_max $sum_outputs
set_output_delay {*}$outside -min $tile_min $sum_outputs

# Scan ports
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $tile_max $test_inputs
set_input_delay {*}$outside -min $tile_min $test_inputs
set_output_delay {*}$outside -max $tile_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $tile_min [get_ports {scan_out[*]}]
