include = ["signoff/mlse_top_eco1.limits.toml", "signoff/mlse_top.power.toml"]
design = "eco/eco1/design.json"

[vars]
tile_views = "build/mlse_tile/views-top"

[files]
synth = "build/mlse_top_eco1/synth/mlse_top.v"
def = "build/mlse_top_eco1/flow/final.def"
gds = "build/mlse_top_eco1/flow/final.gds"

# The ECO removes the frozen top's fill cells before it inserts its cells and
# fills again after repair. The placement item passed with no except entry in
# the runs eco1-1 and release-8, so the fill is not judged there, and no except
# entry is listed: every start cell but fill stays where it was.
[frozen]
start = "build/mlse_top/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[macro]]
name = "mlse_tile"
lef = "$tile_views/mlse_tile.lef"
gds = "$tile_views/mlse_tile.gds"
lib = { slow = "$tile_views/mlse_tile_ss.lib", typical = "$tile_views/mlse_tile_tt.lib", fast = "$tile_views/mlse_tile_ff.lib" }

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

# ECO's own targets
[[goal]]
figure = "cells_added"
max = 500

# Power at TT on the workload within 1 % of release 1.2's 454.4 mW
[[goal]]
figure = "power_mw"
min = 449.8
max = 458.9
