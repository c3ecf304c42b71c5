# Tile layout settings

# Floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set routed_utilization 0.58
set synthesis_growth 1.25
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

# Scan
set scan_chains 6
set scan_chain_limit 600

# Placement
set placement_density 0.62
