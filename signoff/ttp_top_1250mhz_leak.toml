# Top level of the 1.25 GHz grade after its leakage ECO, with the grade's tiles after theirs
include = "signoff/ttp_top_1250mhz.limits.toml"
design = "designs/ttp_top_1250mhz.json"
patience = 3
# axi_clk is divided from the core_clk source upstream and rises with every other core_clk edge,
# so single-cycle paths between the two are timed as synchronous.
related_clocks = [["core_clk", "axi_clk"]]

# The grade tile ECO's whole sign-off run, which levels reads. Power and IR drop count each tile copy at that
# run's power on the same workload at 1.25 GHz, as long as the tile views below are the GDS that the run judged,
# and at 0.0 with a note otherwise. A partial run of the top can name another with -D tile_report=PATH.
[vars]
tile_report = "build/signoff/ttp_tile_1250mhz_leak/report.json"

[files]
synth = "build/1250mhz/flow/ttp_top/synth/ttp_top.v"
def = "build/1250mhz/eco_flow/ttp_top/final.def"
gds = "build/1250mhz/eco_flow/ttp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttp_top_1250mhz_func.sdc"]

# Shift runs at 5.0 ns in both grades
[[mode]]
name = "shift"
sdc = ["constraints/ttp_top_shift.sdc"]

# The grade's tiles as their ECO hands them off, with the whole run of signoff/ttp_tile_1250mhz_leak.toml behind them
[[macro]]
name = "ttp_tile"
lef = "build/1250mhz/eco_flow/ttp_tile/views/ttp_tile.lef"
gds = "build/1250mhz/eco_flow/ttp_tile/views/ttp_tile.gds"
lib = { slow = "build/1250mhz/eco_flow/ttp_tile/views/ttp_tile_ss.lib", typical = "build/1250mhz/eco_flow/ttp_tile/views/ttp_tile_tt.lib", fast = "build/1250mhz/eco_flow/ttp_tile/views/ttp_tile_ff.lib" }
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
# without routing, so the clock tree, placement, pins and every routed layer must equal the grade's closed top's.
[frozen]
start = "build/1250mhz/flow/ttp_top/final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "ports", "outline", "placement"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "a Vt swap keeps each cell's place, footprint and pins, so no wire may change"

# Leakage at TT below the grade's closed top's, memories included: 1.8993 mW in the sign-off run of
# signoff/ttp_top_1250mhz.toml, with the cells' leakage some 0.1 mW of it
[[goal]]
figure = "leakage_power_mw"
max = 1.8993
