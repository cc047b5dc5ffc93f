include = ["signoff/vaasa_det_eco.limits.toml", "signoff/vaasa_det.power.toml"]
design = "designs/vaasa_det_eco.json"

[files]
synth = "build/vaasa_det_eco/synth.v"
def = "build/vaasa_det_eco/final.def"
gds = "build/vaasa_det_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vaasa_det.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vaasa_det.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "det_tile"
lef = "build/det_tile/det_tile.lef"
gds = "build/det_tile/final.gds"
lib = { slow = "build/det_tile/det_tile_slow.lib", typical = "build/det_tile/det_tile_typical.lib", fast = "build/det_tile/det_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset input, taken through the two-stage reset synchronizer in every mode; scan has no reset bypass"

# The release 1.3 routed top is the start. The ECO adds the τ floor's gates
# beside soft_data[8]'s register and routes only the nets it changed.
[frozen]
start = "build/vaasa_det/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
