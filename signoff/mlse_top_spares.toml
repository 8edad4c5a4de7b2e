include = ["signoff/mlse_top_spares.limits.toml", "signoff/mlse_top.power.toml"]
design = "eco/eco1/design.json"

[vars]
tile_views = "build/mlse_tile_spares/views-top"

[files]
synth = "build/mlse_top_eco1/synth/mlse_top.v"
def = "build/mlse_top_spares/flow/final.def"
gds = "build/mlse_top_spares/flow/final.gds"

# The spares go into functional ECO 1's routed top as a base-layer change, and
# the top takes the spare tile's views. Their tie nets are routed on M1 to M3
# with every other wire held, so every wire and via from M4 up stays as it was.
# The fill is removed and placed again around the clusters; the placement item
# does not judge fill.
[frozen]
start = "build/mlse_top_eco1/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_c*_flop_1"]
reason = "the clock_tree item counts every added register; the spare flops are added with their clock pin on their cluster's tie net, on no clock net and no chain, so the clock tree itself does not change"

[[macro]]
name = "mlse_tile"
lef = "$tile_views/mlse_tile.lef"
gds = "$tile_views/mlse_tile.gds"
lib = { slow = "$tile_views/mlse_tile_ss.lib", typical = "$tile_views/mlse_tile_tt.lib", fast = "$tile_views/mlse_tile_ff.lib" }
# The spare tile's own sign-off, which judged this GDS and gives each copy's
# power; without it the check looks under the cell's name, at release 1.2's
# tile.
report = "build/signoff/mlse_tile_spares/report.json"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.sdc"]
vars = { TIMING_MODE = "shift" }

# The specification times the scan ports in shift only. In func they are in no
# use, and take 1 ps outside the top, the least budget above 0 that sign-off
# takes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.001]
output_ns = [0.0, 0.001]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "eq_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 0.400]
load_ff = 4

[[inserted]]
hold = { scan_en = 0, "mlse_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the sixteen chains stitched after placement; scan_en is low in functional use. The stitch puts the top's share of each chain between its tile's two chains, so each tile's scan_in[1] is driven by a top flop, not by the tile's own scan_out[0] as in the RTL. The tiles' scan inputs feed only the scan flops' SI pins, which scan_en low ignores (the tile's own sign-off proves it with scan_en at 0), so they are held at 0 for the comparison"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage_n", "u_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, which clears both stages of the reset synchronizer at once and is released through them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage_n", "u_reset_sync.sync_rst_n"]
modes = ["shift"]
reason = "the reset synchronizer stays in place in shift, and its stages are on no chain"

# Spare cells: 36 clusters of 15, one tie net a cluster
# The figure leaves out what [frozen] excepts, so the 540 spares count as
# 504 cells and the 36 spare flops listed there.
[[goal]]
figure = "cells_added"
min = 504
max = 504

[[goal]]
figure = "nets_rerouted"
max = 36

# Power at TT on the workload within 1 % of release 1.3's 454.6 mW
[[goal]]
figure = "power_mw"
min = 450.05
max = 459.15
