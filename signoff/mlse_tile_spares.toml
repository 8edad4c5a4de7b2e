include = "signoff/mlse_tile_spares.limits.toml"
design = "designs/mlse_tile.json"

[files]
synth = "build/mlse_tile/synth/mlse_tile.v"
def = "build/mlse_tile_spares/flow/final.def"
gds = "build/mlse_tile_spares/flow/final.gds"

# The spares go into release 1.2's routed tile as a base-layer change. Their
# tie nets are routed on M1 to M3 with every other wire held, so every wire and
# via from M4 up stays as it was. The fill is removed and placed again around
# the clusters; the placement item does not judge fill.
[frozen]
start = "build/mlse_tile/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c*_flop_1"]
reason = "the clock_tree item counts every added register; the spare flops are added with their clock pin on their cluster's tie net, on no clock net and no chain, so the clock tree itself does not change"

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

# Spare cells: 24 clusters of 15, one tie net a cluster
# The figure leaves out what [frozen] excepts, so the 360 spares count as
# 336 cells and the 24 spare flops listed there.
[[goal]]
figure = "cells_added"
min = 336
max = 336

[[goal]]
figure = "nets_rerouted"
max = 24

# Power at TT on the workload within 1 % of release 1.2's 28.0 mW
[[goal]]
figure = "power_mw"
min = 27.72
max = 28.28
