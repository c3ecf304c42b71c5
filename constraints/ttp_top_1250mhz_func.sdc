# Track-trigger top level, functional mode, 1.25 GHz grade

# core_clk
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi_clk
# Divided upstream from the core_clk source and edge-aligned, so both clocks are timed together.
create_clock -name axi_clk -period 1600 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Test controls
# Hold scan_en and test_mode low so that only mission paths are timed. Shift paths are timed by the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Hits, south and north
set hit_inputs [get_ports {hit_o*_code[*] hit_valid hit_layer[*] hit_bin[*]}]
set_input_delay {*}$core_outside -max 400 $hit_inputs
set_input_delay {*}$core_outside -min 0 $hit_inputs

# Hodoscope and accept, east
set trigger_inputs [get_ports {hodo_valid hodo_bin[*] hodo_word[*] accept_valid accept_bin[*]}]
set_input_delay {*}$core_outside -max 490 $trigger_inputs
set_input_delay {*}$core_outside -min 0 $trigger_inputs

# Decision, east
set decision_outputs [get_ports {dec_valid dec_trigger dec_score[*] dec_bin[*]}]
set_output_delay {*}$core_outside -max 445 $decision_outputs
set_output_delay {*}$core_outside -min 0 $decision_outputs

# Readout stream, west
set_input_delay {*}$core_outside -max 355 [get_ports rd_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rd_ready]
set readout_outputs [get_ports {rd_valid rd_data[*] rd_last}]
set_output_delay {*}$core_outside -max 355 $readout_outputs
set_output_delay {*}$core_outside -min 0 $readout_outputs

# Configuration slave on axi_clk, west
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max 890 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan ports, west
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 445 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
# scan_en holds every scan flop on its D input in this mode, so no scan input carries data into a register. The
# tiles' timing models keep their scan inputs' checks for the shift mode and cannot see scan_en, so the paths from
# these ports get a second cycle for setup and keep their hold check. Both count in cycles of the capturing clock,
# because scan_in[63] feeds axi_clk flops and a hold count in core_clk cycles would ask for 800 ps of delay there.
# The scan input check of the routed netlists shows that a scan input reaches only buffers and the SI pins of scan
# flops whose SE follows scan_en.
set_multicycle_path -setup -end 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold -end 1 -from [get_ports {scan_in[*]}]

# Resets
# core_rst_n is asynchronous at the pin and meets only the first stage of its synchronizer. Bound that wire to the
# 445 ps of the west test ports so the pin stays beside its synchronizer, and drop hold, which a synchronizer does
# not need.
set_max_delay 445 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation with core_clk: its synchronizer resolves any arrival.
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is asynchronous at the pin and meets only the first stage of its synchronizer. Bound that wire to the
# 445 ps of the west test ports so the pin stays beside its synchronizer, and drop hold, which a synchronizer does
# not need.
set_max_delay 445 -ignore_clock_latency -from [get_ports axi_rst_n]
# axi_rst_n has no hold relation with axi_clk: its synchronizer resolves any arrival.
set_false_path -hold -from [get_ports axi_rst_n]
