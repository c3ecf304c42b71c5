# Top level with the eight tiles as one hardened block
include = "signoff/ttp_top.limits.toml"
design = "design.json"
patience = 3
# axi_clk is divided from the core_clk source upstream and rises with every other core_clk edge,
# so single-cycle paths between the two are timed as synchronous.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/ttp_top/synth/ttp_top.v"
def = "build/flow/ttp_top/final.def"
gds = "build/flow/ttp_top/final.gds"

# Tile current for power and IR drop: the tile's own run on the same workload (2.08 mW), counted for each copy
# in every run, partial ones included. Bring it up to date from the tile's run after any change to the tile.
[power]
macro_mw.ttp_tile = 2.08

[[mode]]
name = "func"
sdc = ["constraints/ttp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttp_top_shift.sdc"]

[[macro]]
name = "ttp_tile"
lef = "build/flow/ttp_tile/views/ttp_tile.lef"
gds = "build/flow/ttp_tile/views/ttp_tile.gds"
lib = { slow = "build/flow/ttp_tile/views/ttp_tile_ss.lib", typical = "build/flow/ttp_tile/views/ttp_tile_tt.lib", fast = "build/flow/ttp_tile/views/ttp_tile_ff.lib" }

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
