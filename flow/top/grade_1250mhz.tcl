# Top settings of the 1.25 GHz grade

# Pins
# Every pin keeps release 1.0's shape and place, so the chip's wiring to the block is unchanged.
set pin_table pins_release_1_0.tcl

# Timing repair
# Sign-off's extraction of the top reads up to 12.3 ps less setup slack than the flow's at an endpoint, so
# repair keeps 15 ps at 800 ps, where nothing is left over as at 889 ps.
set setup_margin 15.0

# Leakage ECO
# The margins cover the ECO session's error against sign-off's timing, which is in ps and does not scale with
# the period, so the grade keeps release 1.0's figures.
set eco_setup_margin {tile 10.0 top 20.0}
