Sign-off's figures (release 1.4 tile), mW:

======================  ========
figure                  mW
======================  ========
power_mw                  14.752
internal_power_mw          8.832
switching_power_mw         5.838
leakage_power_mw           0.081
clock_power_mw             2.828
sequential_power_mw        5.788
combinational_power_mw     6.136
======================  ========

Per-instance power summed by unit, mW; registers is the part of the total
in the unit's flip-flops and latches, clock pins included:

===================================  ======  ========  =========  =======  ======  ======  =========
unit                                 cells   internal  switching  leakage  total   share   registers
===================================  ======  ========  =========  =======  ======  ======  =========
lane 0                                 2321     0.963      0.578    0.006   1.547   10.5%      0.800
lane 1                                 2378     0.962      0.552    0.006   1.520   10.3%      0.760
lane 2                                 2287     0.955      0.519    0.006   1.480   10.0%      0.764
lane 3                                 2240     0.943      0.527    0.006   1.475   10.0%      0.753
register file                          4122     0.082      0.103    0.006   0.192    1.3%      0.013
accumulators                           4093     1.610      0.444    0.005   2.059   14.0%      1.460
residual                               2851     0.473      0.210    0.008   0.690    4.7%      0.391
slicer                                 4315     0.060      0.024    0.009   0.093    0.6%      0.053
denoiser                               1839     0.042      0.006    0.006   0.054    0.4%      0.045
sequencer                               368     0.238      0.022    0.001   0.261    1.8%      0.242
configuration                          1486     0.002      0.000    0.004   0.005    0.0%      0.004
tile level: port registers and glue     546     0.463      0.098    0.001   0.562    3.8%      0.503
clock gates                             164     0.113      0.034    0.000   0.147    1.0%      0.000
clock-tree buffers                      518     1.124      1.555    0.002   2.681   18.2%      0.000
scan-enable tree                        249     0.000      0.000    0.001   0.001    0.0%      0.000
port buffers                            312     0.046      0.070    0.002   0.118    0.8%      0.000
hold buffers                           2249     0.256      0.061    0.002   0.319    2.2%      0.000
repair buffers                         1426     0.166      0.782    0.003   0.950    6.4%      0.000
logic rebuilt by repair                2492     0.335      0.254    0.009   0.597    4.0%      0.000
===================================  ======  ========  =========  =======  ======  ======  =========
sum                                   36256     8.832      5.838    0.081  14.752  100.0%      5.788
===================================  ======  ========  =========  =======  ======  ======  =========
