# Tile settings of the 1.25 GHz grade

# Floorplan
# The outline is release 1.0's, so the grade's tile drops into the same top floorplan.
set core_sites 1556
set core_rows 208

# Pins
# Every pin stays where release 1.0 put it, so the top's wiring to the tiles is unchanged.
set pin_table pins_release_1_0.tcl

# Timing repair
# A session like the flow's read up to 3.8 ps more setup slack than sign-off at single endpoints of the tile,
# flat timing reads paths inside a tile up to 6 ps worse, and extraction of the routed tile took up to 7 ps off
# the global routes, so repair keeps 20 ps.
set setup_margin 20.0

# Leakage ECO
# The margins cover the ECO session's error against sign-off's timing, which is in ps and does not scale with
# the period, so the grade keeps release 1.0's figures.
set eco_setup_margin {tile 10.0 top 20.0}
