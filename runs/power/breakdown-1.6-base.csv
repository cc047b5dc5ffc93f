unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,registers_mw
lane 0,2369,0.9667,0.5753,0.0061,1.5480,0.7966
lane 1,2370,0.9664,0.5496,0.0058,1.5218,0.7628
lane 2,2261,0.9502,0.5099,0.0057,1.4658,0.7593
lane 3,2283,0.9526,0.5270,0.0057,1.4853,0.7558
register file,4122,0.0844,0.1101,0.0062,0.2008,0.0126
accumulators,4090,1.6241,0.4441,0.0054,2.0736,1.4741
residual,2894,0.4778,0.2161,0.0077,0.7016,0.3915
slicer,4321,0.0606,0.0237,0.0086,0.0929,0.0528
denoiser,1857,0.0425,0.0063,0.0061,0.0549,0.0458
sequencer,368,0.2386,0.0221,0.0008,0.2615,0.2425
configuration,1486,0.0018,0.0001,0.0035,0.0055,0.0044
tile level: port registers and glue,547,0.4747,0.1025,0.0009,0.5781,0.5069
clock gates,164,0.1173,0.0194,0.0005,0.1372,0.0000
clock-tree buffers,407,0.7621,1.4043,0.0014,2.1678,0.0000
scan-enable tree,244,0.0000,0.0000,0.0008,0.0008,0.0000
port buffers,312,0.0454,0.0719,0.0020,0.1194,0.0000
hold buffers,2079,0.2554,0.0620,0.0021,0.3196,0.0000
repair buffers,1172,0.1341,0.7518,0.0019,0.8879,0.0000
logic rebuilt by repair,2063,0.2781,0.2056,0.0078,0.4915,0.0000
