# Tile scan enable, 1.25 GHz grade

# Scan enable to the scan flops and clock gates
# The layout flow frees scan_en, which sign-off holds at 0 in func and at 1 in shift. scan_en switches only while the
# clocks run at the 5.0 ns shift period, up to 2,000 ps after an edge, so it has 3,000 ps to reach every SE pin.
# Four 800 ps cycles less the 565 ps input budget ask for 2,635 ps of that, and five cycles would ask for more than
# the shift clock gives. Hold stays on the launching edge.
set_multicycle_path -setup -start 4 -from [get_ports scan_en] -to [get_pins -hierarchical */SE]
set_multicycle_path -hold -start 3 -from [get_ports scan_en] -to [get_pins -hierarchical */SE]
