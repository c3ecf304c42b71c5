# Sector tile of the 1.25 GHz grade after its leakage ECO
include = "signoff/ttp_tile_1250mhz.limits.toml"
design = "designs/ttp_tile_1250mhz.json"
patience = 2

[files]
synth = "build/1250mhz/flow/ttp_tile/synth/ttp_tile.v"
def = "build/1250mhz/eco_flow/ttp_tile/final.def"
gds = "build/1250mhz/eco_flow/ttp_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttp_tile_1250mhz_func.sdc"]

# Shift runs at 5.0 ns in both grades
[[mode]]
name = "shift"
sdc = ["constraints/ttp_tile_shift.sdc"]

# Port budgets derived in the specification (Tile port budgets at 1.25 GHz), as for the grade's closed tile
[[timing.port]]
name = "sum_valid"
modes = ["func"]
output_ns = [0.0, 0.593]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.523]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The ECO changes only the masters of cells outside the clock tree and the port paths, in place and without
# routing, so the clock tree, placement, pins and every routed layer must equal the grade's closed tile's.
[frozen]
start = "build/1250mhz/flow/ttp_tile/final.def"
keep = ["logic", "clock_tree", "pins", "pin_order", "ports", "outline", "placement"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
reason = "a Vt swap keeps each cell's place, footprint and pins, so no wire may change"

# Leakage at TT below the grade's closed tile's (0.006937 mW in the sign-off run of signoff/ttp_tile_1250mhz.toml)
[[goal]]
figure = "leakage_power_mw"
max = 0.00693
