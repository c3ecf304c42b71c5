# Top scan enable, 1.125 GHz grade

# Scan enable to the scan flops, clock gates and tiles
# The layout flow frees scan_en, which sign-off holds at 0 in func and at 1 in shift. scan_en switches only while the
# clocks run at the 5.0 ns shift period, up to 2,000 ps after an edge, so it has 3,000 ps to reach every SE pin.
# Three 889 ps cycles less the 445 ps input budget ask for 2,222 ps of that, and four cycles would ask for more than
# the shift clock gives. The cycles are counted on core_clk, which launches scan_en, so the axi_clk flops get the
# same 2,667 ps. Each tile's model carries its own tree behind its scan_en pin, so those pins end here too. Hold
# stays on the launching edge.
set scan_enables [concat [get_pins -hierarchical */SE] [get_pins u_tile*/scan_en]]
set_multicycle_path -setup -start 3 -from [get_ports scan_en] -to $scan_enables
set_multicycle_path -hold -start 2 -from [get_ports scan_en] -to $scan_enables
