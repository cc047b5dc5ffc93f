unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,registers_mw
lane 0,2484,0.9619,0.5750,0.0056,1.5425,0.7778
lane 1,2413,0.9534,0.5429,0.0053,1.5017,0.7500
lane 2,2439,0.9634,0.5644,0.0053,1.5331,0.7580
lane 3,2422,0.9608,0.5423,0.0055,1.5086,0.7500
register file,4121,0.0850,0.1074,0.0063,0.1987,0.0126
accumulators,4085,1.6092,0.4438,0.0053,2.0583,1.4564
residual,2941,0.4702,0.2107,0.0068,0.6877,0.3890
slicer,4354,0.0602,0.0238,0.0082,0.0922,0.0525
denoiser,1890,0.0424,0.0060,0.0056,0.0539,0.0452
sequencer,363,0.2388,0.0223,0.0008,0.2620,0.2433
configuration,1484,0.0018,0.0001,0.0036,0.0055,0.0043
tile level: port registers and glue,548,0.4767,0.1005,0.0009,0.5781,0.5055
clock gates,164,0.1146,0.0197,0.0005,0.1348,0.0000
clock-tree buffers,539,0.8631,1.4329,0.0017,2.2976,0.0000
scan-enable tree,297,0.0000,0.0000,0.0008,0.0008,0.0000
port buffers,312,0.0452,0.0732,0.0020,0.1204,0.0000
hold buffers,2322,0.2333,0.0563,0.0024,0.2920,0.0000
repair buffers,905,0.1048,0.6756,0.0018,0.7823,0.0000
logic rebuilt by repair,1043,0.1258,0.0925,0.0043,0.2226,0.0000
