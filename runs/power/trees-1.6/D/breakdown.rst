Sign-off's figures (D), mW:

======================  ========
figure                  mW
======================  ========
power_mw                  14.114
internal_power_mw          8.433
switching_power_mw         5.602
leakage_power_mw           0.079
clock_power_mw             2.316
sequential_power_mw        5.805
combinational_power_mw     5.993
======================  ========

Per-instance power summed by unit, mW; registers is the part of the total
in the unit's flip-flops and latches, clock pins included:

===================================  ======  ========  =========  =======  ======  ======  =========
unit                                 cells   internal  switching  leakage  total   share   registers
===================================  ======  ========  =========  =======  ======  ======  =========
lane 0                                 2369     0.967      0.575    0.006   1.548   11.0%      0.797
lane 1                                 2370     0.966      0.550    0.006   1.522   10.8%      0.763
lane 2                                 2261     0.950      0.510    0.006   1.466   10.4%      0.759
lane 3                                 2283     0.953      0.527    0.006   1.485   10.5%      0.756
register file                          4122     0.084      0.110    0.006   0.201    1.4%      0.013
accumulators                           4090     1.624      0.444    0.005   2.074   14.7%      1.474
residual                               2894     0.478      0.216    0.008   0.702    5.0%      0.391
slicer                                 4321     0.061      0.024    0.009   0.093    0.7%      0.053
denoiser                               1857     0.043      0.006    0.006   0.055    0.4%      0.046
sequencer                               368     0.239      0.022    0.001   0.261    1.9%      0.242
configuration                          1486     0.002      0.000    0.004   0.005    0.0%      0.004
tile level: port registers and glue     547     0.475      0.103    0.001   0.578    4.1%      0.507
clock gates                             164     0.117      0.019    0.000   0.137    1.0%      0.000
clock-tree buffers                      407     0.762      1.404    0.001   2.168   15.4%      0.000
scan-enable tree                        244     0.000      0.000    0.001   0.001    0.0%      0.000
port buffers                            312     0.045      0.072    0.002   0.119    0.8%      0.000
hold buffers                           2079     0.255      0.062    0.002   0.320    2.3%      0.000
repair buffers                         1172     0.134      0.752    0.002   0.888    6.3%      0.000
logic rebuilt by repair                2063     0.278      0.206    0.008   0.491    3.5%      0.000
===================================  ======  ========  =========  =======  ======  ======  =========
sum                                   35409     8.433      5.602    0.079  14.114  100.0%      5.805
===================================  ======  ========  =========  =======  ======  ======  =========
