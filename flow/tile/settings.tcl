# Tile layout settings

# Floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set routed_utilization 0.58
set synthesis_growth 1.19
# The top's band height sets the tile's aspect, so that the die stays at 2:1.
set band_height 72.0
set core_margin 0.54
set core_margin_pins 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_edge top
set pin_layer M5
set clock_pin core_clk

# Power grid
set supply_pin_layer M6

# Routing
set min_routing_layer M2
set max_routing_layer M6
# Detailed routing starts only with setup at the slow corner met to within this much on global routes.
set route_setup_allowance 10
set filler_masters {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# Scan
set scan_chains 6
set scan_chain_limit 600
set scan_enable_fanout_limit 64

# Placement
set placement_density 0.62

# Clock tree
# LVT clock cells keep the insertion delay under 200 ps at the slow corner, and the leakage ECO keeps them.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 50

# Timing repair
# Flat timing at the top reads hold inside the tile a few ps worse than the tile alone, and extraction takes
# a few more ps off the estimate, so repair keeps 15 ps.
set setup_margin 0.0
set hold_margin 15

# Speed grade
# A grade's own file follows and replaces what it names above.
if {[info exists ::env(FLOW_GRADE)] && [file exists $::env(FLOW_DIR)/tile/grade_$::env(FLOW_GRADE).tcl]} {
    source $::env(FLOW_DIR)/tile/grade_$::env(FLOW_GRADE).tcl
}
