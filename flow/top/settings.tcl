# Top layout settings

# Floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tile_master ttp_tile
set tile_edge_margin 2.0
set tile_channel_limit 12.0
set band_row_margin 1.08
set core_margin 1.08
set track_pitch_m5 0.048
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Memories
set history_master fakeram_256x64
set weight_master fakeram7_128x64
set macro_halo 1.08
set pin_channel 12.0
set back_gap 1.08
set east_gap 2.0
set macro_count 22
set macro_orientations {fakeram* R0|MY ttp_tile R0|MX}

# Utilization of the band's rows
# The band has no lower bound. Placed cells stay under the routed figure less the growth that the tree and repair bring.
set routed_utilization 0.58
set synthesis_growth 1.25
set utilization_rule upper

# Pins
set pin_sides {hit_o[0-3]_code* bottom hit_valid bottom hit_layer* bottom hit_bin* bottom hit_o[4-7]_code* top hodo_* right accept_* right dec_* right * left}
set hit_pin_layer M7
set side_pin_layers {M4 M6}
set clock_pins {core_clk axi_clk}

# Power grid
set supply_pin_layer M9

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Scan
set tile_scan_chains 6
set scan_chains 64
set scan_chain_limit 600
# Top flops on the way to each tile chain and on the way back
# Eight on each side space the hops about 40 um apart on the way to column 3 and keep joined chains at 560 flops.
set scan_lead_flops 8
set scan_return_flops 8

# Placement
set placement_density 0.75
