include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

[files]
synth = "build/mlse_tile/synth/mlse_tile.v"
def = "build/mlse_tile/flow/final.def"
gds = "build/mlse_tile/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.sdc"]
vars = { TIMING_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the two chains stitched after placement; scan_en is low in functional use"

[[crossing]]
scheme = "static"
from = ["tile_pos"]
reason = "the top ties the position code to the tile's number, so it never changes"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*_lane_in*"
input_ns = [0.050, 0.240]

[[timing.port]]
name = "*_lane_out*"
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*_slot_in*"
input_ns = [0.035, 0.450]

[[timing.port]]
name = "*_slot_out*"
output_ns = [0.0, 0.290]

[[timing.port]]
name = "sym_*"
input_ns = [0.010, 0.150]

[[timing.port]]
name = "cfg_*"
input_ns = [0.030, 0.400]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "dec_data*"
output_ns = [0.0, 0.150]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
