# Gila-TTP sector tile, 1.25 GHz speed grade: the same tile, outline and pins as release 1.0, closed at 800 ps
kind = "block"
kit = "asap7"
cells = 31000

# The 3% static IR drop per rail is split 0.5% to the tile and 2.5% to the top in this grade
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Outline of release 1.0, so the faster tile drops into the same top floorplan
[[goal]]
figure = "die_area_um2"
max = 4918
