Sign-off's figures (E), mW:

======================  ========
figure                  mW
======================  ========
power_mw                  13.976
internal_power_mw          8.354
switching_power_mw         5.543
leakage_power_mw           0.080
clock_power_mw             2.107
sequential_power_mw        5.904
combinational_power_mw     5.965
======================  ========

Per-instance power summed by unit, mW; registers is the part of the total
in the unit's flip-flops and latches, clock pins included:

===================================  ======  ========  =========  =======  ======  ======  =========
unit                                 cells   internal  switching  leakage  total   share   registers
===================================  ======  ========  =========  =======  ======  ======  =========
lane 0                                 2354     0.991      0.602    0.006   1.598   11.4%      0.825
lane 1                                 2447     0.993      0.567    0.006   1.566   11.2%      0.778
lane 2                                 2467     1.000      0.563    0.006   1.570   11.2%      0.788
lane 3                                 2114     0.942      0.514    0.005   1.461   10.5%      0.771
register file                          4122     0.083      0.105    0.006   0.194    1.4%      0.013
accumulators                           4091     1.630      0.444    0.005   2.080   14.9%      1.480
residual                               2880     0.473      0.206    0.008   0.687    4.9%      0.392
slicer                                 4401     0.061      0.024    0.009   0.094    0.7%      0.053
denoiser                               1867     0.043      0.006    0.006   0.055    0.4%      0.046
sequencer                               368     0.240      0.022    0.001   0.263    1.9%      0.244
configuration                          1486     0.002      0.000    0.004   0.005    0.0%      0.004
tile level: port registers and glue     548     0.477      0.102    0.001   0.579    4.1%      0.509
clock gates                             164     0.116      0.018    0.000   0.134    1.0%      0.000
clock-tree buffers                      342     0.602      1.359    0.001   1.962   14.0%      0.000
scan-enable tree                        226     0.000      0.000    0.001   0.001    0.0%      0.000
port buffers                            312     0.049      0.071    0.002   0.122    0.9%      0.000
hold buffers                           1963     0.258      0.060    0.002   0.321    2.3%      0.000
repair buffers                          930     0.122      0.660    0.002   0.785    5.6%      0.000
logic rebuilt by repair                1976     0.272      0.219    0.007   0.498    3.6%      0.000
===================================  ======  ========  =========  =======  ======  ======  =========
sum                                   35058     8.354      5.543    0.080  13.976  100.0%      5.904
===================================  ======  ========  =========  =======  ======  ======  =========
