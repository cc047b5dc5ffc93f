unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,registers_mw
lane 0,2363,0.9712,0.5844,0.0062,1.5618,0.8000
lane 1,2374,0.9674,0.5575,0.0060,1.5309,0.7647
lane 2,2260,0.9535,0.5171,0.0058,1.4765,0.7617
lane 3,2285,0.9539,0.5323,0.0057,1.4919,0.7580
register file,4122,0.0843,0.1097,0.0062,0.2002,0.0126
accumulators,4091,1.6240,0.4445,0.0055,2.0740,1.4740
residual,2892,0.4776,0.2165,0.0077,0.7018,0.3914
slicer,4315,0.0607,0.0239,0.0086,0.0932,0.0528
denoiser,1860,0.0426,0.0063,0.0062,0.0550,0.0458
sequencer,368,0.2385,0.0220,0.0009,0.2613,0.2425
configuration,1486,0.0018,0.0001,0.0036,0.0055,0.0044
tile level: port registers and glue,546,0.4675,0.0991,0.0008,0.5675,0.5073
clock gates,164,0.1174,0.0193,0.0005,0.1371,0.0000
clock-tree buffers,407,0.7621,1.4036,0.0014,2.1671,0.0000
scan-enable tree,234,0.0000,0.0000,0.0008,0.0008,0.0000
port buffers,312,0.0446,0.0706,0.0021,0.1173,0.0000
hold buffers,2010,0.2369,0.0580,0.0021,0.2970,0.0000
repair buffers,1160,0.1527,0.7508,0.0022,0.9056,0.0000
logic rebuilt by repair,2084,0.2783,0.2114,0.0078,0.4975,0.0000
