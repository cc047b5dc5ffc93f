# vaasa_det_eco: the top level after the soft-word tau floor ECO, held to the limits of vaasa_det
kind = "block"
kit = "asap7"
cells = 56000                       # ceiling: twice the top's own estimate of 28,000

[limits]
ir_drop_pct = 2.5                   # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x32 = 2.0
fakeram_256x64 = 3.0
fakeregfile_128x64 = 3.5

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

[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 0.461]
output_ns = [0.0, 0.461]

[[timing.port]]
name = ["chan_*"]
modes = ["func"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]

[[timing.port]]
name = ["soft_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_group_cycles"       # FIGURE group_cycles: steady interval between group completions
max = 4300

[[goal]]
figure = "die_area_um2"             # outline frozen with the full read ports: 491.824 x 251.16 um, two rows of four tiles and the spine
max = 123527
