# Sector tile, hardened once and placed eight times
include = "signoff/ttp_tile.limits.toml"
design = "designs/ttp_tile.json"
patience = 2

[files]
synth = "build/flow/ttp_tile/synth/ttp_tile.v"
def = "build/flow/ttp_tile/final.def"
gds = "build/flow/ttp_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttp_tile_shift.sdc"]

# Port budgets derived in the specification (Tile port budgets): top registers drive the tile inputs
# across the band and top registers take its outputs, so each side gets a share of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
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
