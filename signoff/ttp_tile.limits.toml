# Gila-TTP sector tile, the hardened partition (eight instances of one GDS)
kind = "block"
kit = "asap7"
cells = 31000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Outline at 58% routed utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 4918
