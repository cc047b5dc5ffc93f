include = "signoff/det_tile.limits.toml"
design = "designs/det_tile.json"

# The layout folder can be another build's, for power runs on candidates
[vars]
layout = "build/det_tile"

[files]
synth = "build/det_tile/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/det_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Port budgets of the tile, derived from the top's floorplan in the
# document "Tile port budgets". They hold in both modes, except that the
# scan ports have the shift period's budget in shift.
[[timing.port]]
name = ["hb_*", "cfg_*", "xo_rd_valid", "xo_rd_addr*", "rst_n", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.015, 0.23]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.015, 2.3]

[[timing.port]]
name = ["hb_*", "cfg_*", "xo_rd_valid", "xo_rd_addr*", "rst_n"]
modes = ["shift"]
input_ns = [0.015, 0.23]

[[timing.port]]
name = ["rb_*"]
modes = ["func", "shift"]
input_ns = [0.015, 0.13]

[[timing.port]]
name = ["xo_done*", "xo_rd_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.17]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.3]

[[timing.port]]
name = ["xo_done*", "xo_rd_data*"]
modes = ["shift"]
output_ns = [0.0, 0.17]

[[timing.port]]
name = ["rw_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.08]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Release 1.5 aims the tile's power on the workload 10% below release 1.4's
# 14.752 mW (Implementation plan, section "Release 1.5: tile power recovery").
[[goal]]
figure = "power_mw"
max = 13.27
