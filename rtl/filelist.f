rtl/ttp_pkg.sv
rtl/ttp_clock_gate.sv
rtl/ttp_reset_sync.sv
rtl/ttp_sram_256x64.sv
rtl/ttp_sram_128x64.sv
rtl/ttp_tile_table.sv
rtl/ttp_tile_lookup.sv
rtl/ttp_tile_sum.sv
rtl/ttp_tile.sv
rtl/ttp_feeder.sv
rtl/ttp_collect.sv
rtl/ttp_hodo_buffer.sv
rtl/ttp_gate.sv
rtl/ttp_int8.sv
rtl/ttp_perceptron.sv
rtl/ttp_decision.sv
rtl/ttp_classifier.sv
rtl/ttp_history_column.sv
rtl/ttp_history.sv
rtl/ttp_accept.sv
rtl/ttp_readout_buffer.sv
rtl/ttp_readout.sv
rtl/ttp_config_decode.sv
rtl/ttp_axi_slave.sv
rtl/ttp_config_counter.sv
rtl/ttp_config.sv
rtl/ttp_top.sv
