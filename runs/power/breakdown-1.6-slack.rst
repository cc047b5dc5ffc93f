Sign-off's figures (spend_slack), mW:

======================  ========
figure                  mW
======================  ========
power_mw                  13.873
internal_power_mw          8.311
switching_power_mw         5.490
leakage_power_mw           0.072
clock_power_mw             2.445
sequential_power_mw        5.745
combinational_power_mw     5.683
======================  ========

Per-instance power summed by unit, mW; registers is the part of the total
in the unit's flip-flops and latches, clock pins included:

===================================  ======  ========  =========  =======  ======  ======  =========
unit                                 cells   internal  switching  leakage  total   share   registers
===================================  ======  ========  =========  =======  ======  ======  =========
lane 0                                 2484     0.962      0.575    0.006   1.543   11.1%      0.778
lane 1                                 2413     0.953      0.543    0.005   1.502   10.8%      0.750
lane 2                                 2439     0.963      0.564    0.005   1.533   11.1%      0.758
lane 3                                 2422     0.961      0.542    0.005   1.509   10.9%      0.750
register file                          4121     0.085      0.107    0.006   0.199    1.4%      0.013
accumulators                           4085     1.609      0.444    0.005   2.058   14.8%      1.456
residual                               2941     0.470      0.211    0.007   0.688    5.0%      0.389
slicer                                 4354     0.060      0.024    0.008   0.092    0.7%      0.052
denoiser                               1890     0.042      0.006    0.006   0.054    0.4%      0.045
sequencer                               363     0.239      0.022    0.001   0.262    1.9%      0.243
configuration                          1484     0.002      0.000    0.004   0.005    0.0%      0.004
tile level: port registers and glue     548     0.477      0.101    0.001   0.578    4.2%      0.505
clock gates                             164     0.115      0.020    0.000   0.135    1.0%      0.000
clock-tree buffers                      539     0.863      1.433    0.002   2.298   16.6%      0.000
scan-enable tree                        297     0.000      0.000    0.001   0.001    0.0%      0.000
port buffers                            312     0.045      0.073    0.002   0.120    0.9%      0.000
hold buffers                           2322     0.233      0.056    0.002   0.292    2.1%      0.000
repair buffers                          905     0.105      0.676    0.002   0.782    5.6%      0.000
logic rebuilt by repair                1043     0.126      0.092    0.004   0.223    1.6%      0.000
===================================  ======  ========  =========  =======  ======  ======  =========
sum                                   35126     8.311      5.490    0.072  13.873  100.0%      5.745
===================================  ======  ========  =========  =======  ======  ======  =========
