# Sector tile of the 1.25 GHz grade, hardened once and placed eight times
include = "signoff/ttp_tile_1250mhz.limits.toml"
design = "designs/ttp_tile_1250mhz.json"
patience = 2

[files]
synth = "build/1250mhz/flow/ttp_tile/synth/ttp_tile.v"
def = "build/1250mhz/flow/ttp_tile/final.def"
gds = "build/1250mhz/flow/ttp_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ttp_tile_1250mhz_func.sdc"]

# Shift runs at 5.0 ns in both grades
[[mode]]
name = "shift"
sdc = ["constraints/ttp_tile_shift.sdc"]

# Port budgets derived in the specification (Tile port budgets at 1.25 GHz) from the 773 ps that a flat path
# keeps. The top gets 565 ps of each input path, 523 ps of each output path and 593 ps of the path from sum_valid,
# which meets the window gate's enable across the die.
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
