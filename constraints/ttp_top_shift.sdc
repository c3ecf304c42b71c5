# Track-trigger top level, scan shift mode

# core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk
# Both clocks shift at 200 MHz from one source, so they are timed together.
create_clock -name axi_clk -period 5000 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Test controls
# Hold scan_en and test_mode high so that every flop shifts, every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros twice as much, because their models have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Port budgets
# Shift gives every port 2000 ps each way against the 5000 ps clock.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set shift_max 2000
set shift_min 0

# Scan ports
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max $shift_max $test_inputs
set_input_delay {*}$core_outside -min $shift_min $test_inputs
set_output_delay {*}$core_outside -max $shift_max [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min $shift_min [get_ports {scan_out[*]}]

# Core ports
set core_inputs [get_ports {hit_o*_code[*] hit_valid hit_layer[*] hit_bin[*] hodo_valid hodo_bin[*] hodo_word[*] accept_valid accept_bin[*] rd_ready}]
set_input_delay {*}$core_outside -max $shift_max $core_inputs
set_input_delay {*}$core_outside -min $shift_min $core_inputs
set core_outputs [get_ports {dec_valid dec_trigger dec_score[*] dec_bin[*] rd_valid rd_data[*] rd_last}]
set_output_delay {*}$core_outside -max $shift_max $core_outputs
set_output_delay {*}$core_outside -min $shift_min $core_outputs

# Configuration slave on axi_clk
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max $shift_max $axi_inputs
set_input_delay {*}$axi_outside -min $shift_min $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$axi_outside -max $shift_max $axi_outputs
set_output_delay {*}$axi_outside -min $shift_min $axi_outputs

# Resets
# core_rst_n is asynchronous at the pin and meets only the first stage of its synchronizer. Bound that wire to
# 2000 ps like every other port in shift, and drop hold, which a synchronizer does not need.
set_max_delay 2000 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation with core_clk: its synchronizer resolves any arrival.
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is asynchronous at the pin and meets only the first stage of its synchronizer. Bound that wire to
# 2000 ps like every other port in shift, and drop hold, which a synchronizer does not need.
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]
# axi_rst_n has no hold relation with axi_clk: its synchronizer resolves any arrival.
set_false_path -hold -from [get_ports axi_rst_n]
