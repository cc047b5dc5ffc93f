include = "signoff/det_tile.limits.toml"
design = "designs/det_tile.json"

[files]
synth = "build/det_tile/synth.v"
def = "build/det_tile/final.def"
gds = "build/det_tile/final.gds"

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
