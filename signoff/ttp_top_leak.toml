# Top level after the leakage ECO, with the tiles after theirs
include = "signoff/ttp_top.limits.toml"
design = "design.json"
patience = 3
# axi_clk is divided from the core_clk source upstream and rises with every other core_clk edge,
# so single-cycle paths between the two are timed as synchronous.
related_clocks = [["core_clk", "axi_clk"]]

# The tile ECO's whole sign-off run, which power and levels read. A partial run of the top can name another
# with -D tile_report=PATH.
[vars]
tile_report = "build/signoff/ttp_tile_leak/report.json"

[files]
synth = "build/flow/ttp_top/synth/ttp_top.v"
def = "build/eco_flow/ttp_top/final.def"
gds = "build/eco_flow/ttp_top/final.gds"

# Tile current for power and IR drop, as for the closed top (2.08 mW, the closed tile's run on the same workload).
# The tile's ECO changes only its leakage, by well under a microwatt.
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

# The ECO changes only the masters of top cells outside the clock network and the port paths, in place and
# without routing, so the clock tree, placement, pins and every routed layer must equal the closed top's.
[frozen]
start = "build/flow/ttp_top/final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "ports", "outline", "placement"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "a Vt swap keeps each cell's place, footprint and pins, so no wire may change"

# Leakage at TT below the closed top's, memories included (1.8639 mW in a power run of signoff/ttp_top.toml on
# the closed database that the ECO starts from)
[[goal]]
figure = "leakage_power_mw"
max = 1.8638
