Sign-off's figures (det_tile), mW:

======================  ========
figure                  mW
======================  ========
power_mw                  13.986
internal_power_mw          8.279
switching_power_mw         5.636
leakage_power_mw           0.071
clock_power_mw             2.268
sequential_power_mw        5.661
combinational_power_mw     6.058
======================  ========

Per-instance power summed by unit, mW; registers is the part of the total
in the unit's flip-flops and latches, clock pins included:

===================================  ======  ========  =========  =======  ======  ======  =========
unit                                 cells   internal  switching  leakage  total   share   registers
===================================  ======  ========  =========  =======  ======  ======  =========
lane 0                                 2227     0.929      0.506    0.005   1.440   10.3%      0.770
lane 1                                 2273     0.946      0.540    0.005   1.492   10.7%      0.761
lane 2                                 2317     0.945      0.524    0.005   1.475   10.5%      0.756
lane 3                                 2300     0.950      0.537    0.005   1.492   10.7%      0.758
register file                          4121     0.083      0.104    0.006   0.193    1.4%      0.013
accumulators                           4076     1.621      0.449    0.005   2.074   14.8%      1.477
residual                               2802     0.464      0.203    0.006   0.673    4.8%      0.390
slicer                                 4256     0.060      0.024    0.008   0.093    0.7%      0.054
denoiser                               1792     0.042      0.006    0.005   0.053    0.4%      0.045
sequencer                               362     0.241      0.023    0.001   0.264    1.9%      0.248
configuration                          1485     0.002      0.000    0.003   0.005    0.0%      0.004
tile level: port registers and glue     547     0.369      0.080    0.001   0.449    3.2%      0.384
clock gates                             169     0.123      0.023    0.000   0.147    1.1%      0.000
clock-tree buffers                      407     0.744      1.359    0.001   2.104   15.0%      0.000
scan-enable tree                        281     0.000      0.000    0.001   0.001    0.0%      0.000
port buffers                            312     0.047      0.086    0.002   0.135    1.0%      0.000
hold buffers                           1907     0.232      0.057    0.002   0.291    2.1%      0.000
repair buffers                         1355     0.124      0.842    0.003   0.969    6.9%      0.000
logic rebuilt by repair                2797     0.357      0.273    0.006   0.635    4.5%      0.000
===================================  ======  ========  =========  =======  ======  ======  =========
sum                                   35786     8.279      5.636    0.071  13.986  100.0%      5.661
===================================  ======  ========  =========  =======  ======  ======  =========
