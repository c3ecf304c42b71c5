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
set tile_grid_halo 0.5

# Routing
set min_routing_layer M2
set max_routing_layer M7
set route_setup_allowance 10
set filler_masters {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# Scan
set tile_scan_chains 6
set scan_chains 64
set scan_chain_limit 600
# Top flops after each tile chain
# Sixteen space the hops back from column 3 about 20 um apart and keep joined chains at 560 flops.
set scan_return_flops 16

# Placement
set placement_density 0.75
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree
# Trunk and H-tree cells are placed by script, and the tree builder works only below the column roots and gates.
set clock_wire_layer M5
set clock_trunk_layers M6-M7
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_tile_buffer BUFx16f_ASAP7_75t_L
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_variants {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L}
# Repeaters every 80 um keep the slew at TT under 60 ps on the trunk. At 150 um the 95 um wires from the die centre
# to the half nodes had none, and their ends reached 66.6 ps.
set clock_repeater_distance 80.0
set clock_balance_tolerance 8.0

# Scan enable tree
# Repair builds the tree by load, so a leaf net can hold somewhat over 64 pins. The limit catches an enable left
# without a tree, which drives all 6,800 scan flops.
set scan_enable_fanout_limit 100

# Timing repair
# Hold is repaired 10 ps beyond the SDC margin, for the changes that routing brings. At 5 ps, sign-off read
# +1.1 ps at FF on an input port path where the flow's final stage read +3.4 ps.
set setup_margin 0.0
set hold_margin 10.0

# Speed grade
# A grade's own file follows and replaces what it names above.
if {[info exists ::env(FLOW_GRADE)] && [file exists $::env(FLOW_DIR)/top/grade_$::env(FLOW_GRADE).tcl]} {
    source $::env(FLOW_DIR)/top/grade_$::env(FLOW_GRADE).tcl
}
