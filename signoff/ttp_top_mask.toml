# Top level of the 1.125 GHz grade after the layer mask ECO, with the grade's tiles as released
include = "signoff/ttp_top.limits.toml"
design = "build/mask/design.json"
# At 3 the equivalence proof of the changed top stopped on its time limit after 30 minutes with 100 of the
# perceptron's product registers undecided (record mask-eco-3). Since the patched top is synthesized as the
# released top built its operators, the proof at 5 finished in 31 minutes (record mask-eco-4).
patience = 5
# axi_clk is divided from the core_clk source upstream and rises with every other core_clk edge,
# so single-cycle paths between the two are timed as synchronous.
related_clocks = [["core_clk", "axi_clk"]]

# The grade tile ECO's whole sign-off run, which power and levels read. The tiles are those of release 1.1.
[vars]
tile_report = "build/signoff/ttp_tile_leak/report.json"

# The patched RTL as the grade's synthesis maps it, which equivalence compares the changed top with
[files]
synth = "build/mask_flow/synth/ttp_top.v"
def = "build/mask_flow/ttp_top/final.def"
gds = "build/mask_flow/ttp_top/final.gds"

# Tile current for power and IR drop, as for the released top (2.08 mW, the closed tile's run on the same workload)
[power]
macro_mw.ttp_tile = 2.08

[[mode]]
name = "func"
sdc = ["constraints/ttp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttp_top_shift.sdc"]

# The tiles as their ECO hands them off, with the whole run of signoff/ttp_tile_leak.toml behind them
[[macro]]
name = "ttp_tile"
lef = "build/eco_flow/ttp_tile/views/ttp_tile.lef"
gds = "build/eco_flow/ttp_tile/views/ttp_tile.gds"
lib = { slow = "build/eco_flow/ttp_tile/views/ttp_tile_ss.lib", typical = "build/eco_flow/ttp_tile/views/ttp_tile_tt.lib", fast = "build/eco_flow/ttp_tile/views/ttp_tile_ff.lib" }
report = "$tile_report"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by a three-stage synchronizer"

[[coverage.exclude]]
module = "ttp_axi_slave"
text = ["default: begin"]
reason = "the AXI reset loads IDLE and every transition names one of the six state codes, so codes 6 and 7 come only from a random power-up state or a scan load, and the RTL has no scan chain (stitched after synthesis)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is 0 by the AXI4-Lite encoding"

# The ECO adds cells beside the feeders and routes only the new and changed nets, so ports, pins, outline, the
# released clock tree and the place of every released cell stay as the leakage ECO left them.
[frozen]
start = "build/eco_flow/ttp_top/final.def"
keep = ["clock_tree", "pins", "pin_order", "ports", "outline", "placement"]
except = ["mask_eco*", "u_feeder.g_mask_column*", "u_axi.req_region*4*"]
reason = "the clock tree gains each column's mask gate, its buffers and the new leaf of the layer copies, with the new flops as sinks, and the AXI side's new region flop joins its siblings' leaf"

# The ECO's own goals (specification, section "Layer mask ECO"): the cells it adds, and TT leakage at most the
# starting top's (1.8361 mW, the power check of signoff/ttp_top_leak.toml on its build, record top-rebuild-1) plus the added
# cells' own at their worst state in the kit's TT Liberty (17.0 uW with the ten released cells that the last step swapped, as
# make mask-vt prints it for this grade)
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "leakage_power_mw"
max = 1.8531
