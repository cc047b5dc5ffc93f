Sign-off's figures (G), mW:

======================  ========
figure                  mW
======================  ========
power_mw                  13.958
internal_power_mw          8.364
switching_power_mw         5.516
leakage_power_mw           0.078
clock_power_mw             2.392
sequential_power_mw        5.836
combinational_power_mw     5.730
======================  ========

Per-instance power summed by unit, mW; registers is the part of the total
in the unit's flip-flops and latches, clock pins included:

===================================  ======  ========  =========  =======  ======  ======  =========
unit                                 cells   internal  switching  leakage  total   share   registers
===================================  ======  ========  =========  =======  ======  ======  =========
lane 0                                 2462     0.983      0.605    0.006   1.594   11.4%      0.806
lane 1                                 2388     0.968      0.560    0.006   1.534   11.0%      0.771
lane 2                                 2473     0.978      0.563    0.006   1.547   11.1%      0.771
lane 3                                 2451     0.976      0.559    0.006   1.540   11.0%      0.757
register file                          4122     0.082      0.104    0.006   0.192    1.4%      0.013
accumulators                           4096     1.625      0.445    0.006   2.075   14.9%      1.474
residual                               2939     0.477      0.215    0.008   0.700    5.0%      0.391
slicer                                 4326     0.060      0.024    0.009   0.093    0.7%      0.053
denoiser                               1896     0.042      0.006    0.006   0.054    0.4%      0.046
sequencer                               368     0.239      0.022    0.001   0.261    1.9%      0.243
configuration                          1486     0.002      0.000    0.004   0.005    0.0%      0.004
tile level: port registers and glue     547     0.470      0.102    0.001   0.573    4.1%      0.507
clock gates                             164     0.112      0.021    0.000   0.134    1.0%      0.000
clock-tree buffers                      406     0.839      1.410    0.001   2.251   16.1%      0.000
scan-enable tree                        226     0.000      0.000    0.001   0.001    0.0%      0.000
port buffers                            312     0.052      0.070    0.002   0.124    0.9%      0.000
hold buffers                           2027     0.209      0.055    0.002   0.266    1.9%      0.000
repair buffers                          940     0.109      0.654    0.002   0.765    5.5%      0.000
logic rebuilt by repair                1165     0.140      0.101    0.005   0.246    1.8%      0.000
===================================  ======  ========  =========  =======  ======  ======  =========
sum                                   34794     8.364      5.516    0.078  13.958  100.0%      5.836
===================================  ======  ========  =========  =======  ======  ======  =========
