# det_tile: the detector tile, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 74000                       # ceiling: twice the tile's estimate of 37,000

[limits]
ir_drop_pct = 0.5                   # the tile's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[goal]]
figure = "bench_group_cycles"       # FIGURE group_cycles: steady interval between group completions
max = 4300

[[goal]]
figure = "die_area_um2"             # outline frozen with the full read ports: 111.456 x 82.08 um, 64% after routing
max = 9149
