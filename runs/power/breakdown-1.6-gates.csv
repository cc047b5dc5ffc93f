unit,cells,internal_mw,switching_mw,leakage_mw,total_mw,registers_mw
lane 0,2227,0.9293,0.5060,0.0046,1.4400,0.7702
lane 1,2273,0.9465,0.5402,0.0050,1.4916,0.7612
lane 2,2317,0.9452,0.5243,0.0051,1.4745,0.7564
lane 3,2300,0.9496,0.5371,0.0050,1.4917,0.7580
register file,4121,0.0830,0.1042,0.0060,0.1932,0.0126
accumulators,4076,1.6208,0.4486,0.0049,2.0743,1.4769
residual,2802,0.4638,0.2032,0.0061,0.6731,0.3902
slicer,4256,0.0604,0.0244,0.0080,0.0927,0.0540
denoiser,1792,0.0420,0.0057,0.0049,0.0527,0.0450
sequencer,362,0.2407,0.0226,0.0010,0.2643,0.2481
configuration,1485,0.0018,0.0001,0.0034,0.0054,0.0044
tile level: port registers and glue,547,0.3686,0.0799,0.0009,0.4494,0.3835
clock gates,169,0.1233,0.0232,0.0005,0.1470,0.0000
clock-tree buffers,407,0.7440,1.3589,0.0014,2.1043,0.0000
scan-enable tree,281,0.0000,0.0000,0.0014,0.0014,0.0000
port buffers,312,0.0469,0.0860,0.0021,0.1351,0.0000
hold buffers,1907,0.2323,0.0569,0.0020,0.2912,0.0000
repair buffers,1355,0.1239,0.8424,0.0030,0.9694,0.0000
logic rebuilt by repair,2797,0.3569,0.2727,0.0055,0.6351,0.0000
