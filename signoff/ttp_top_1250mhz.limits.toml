# Gila-TTP top level, 1.25 GHz speed grade: the same floorplan, pins and budgets as release 1.0, closed at 800 ps
kind = "block"
kit = "asap7"
cells = 36000

# The 3% static IR drop per rail is split 0.5% to the tile and 2.5% to the top in this grade
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 2.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["hodo_*", "accept_*"]
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_bin"
max = 16.0

# Outline of the 2:1 die around the tiles and the band, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 72920
