unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,registers_mw
lane 0,2321,0.9629,0.5780,0.0060,1.5469,0.7998
lane 1,2378,0.9615,0.5524,0.0058,1.5197,0.7597
lane 2,2287,0.9550,0.5187,0.0059,1.4796,0.7637
lane 3,2240,0.9432,0.5267,0.0056,1.4754,0.7534
register file,4122,0.0822,0.1033,0.0062,0.1918,0.0126
accumulators,4093,1.6095,0.4443,0.0055,2.0593,1.4598
residual,2851,0.4726,0.2097,0.0076,0.6899,0.3907
slicer,4315,0.0603,0.0238,0.0085,0.0926,0.0528
denoiser,1839,0.0421,0.0056,0.0060,0.0538,0.0454
sequencer,368,0.2384,0.0222,0.0008,0.2614,0.2423
configuration,1486,0.0018,0.0001,0.0035,0.0055,0.0044
tile level: port registers and glue,546,0.4629,0.0980,0.0008,0.5617,0.5033
clock gates,164,0.1129,0.0338,0.0005,0.1472,0.0000
clock-tree buffers,518,1.1235,1.5551,0.0023,2.6809,0.0000
scan-enable tree,249,0.0000,0.0000,0.0008,0.0008,0.0000
port buffers,312,0.0459,0.0704,0.0020,0.1184,0.0000
hold buffers,2249,0.2559,0.0609,0.0023,0.3191,0.0000
repair buffers,1426,0.1660,0.7818,0.0025,0.9503,0.0000
logic rebuilt by repair,2492,0.3351,0.2536,0.0086,0.5974,0.0000
