Sign-off's figures (release 1.5 tile, candidate J), mW:

======================  ========
figure                  mW
======================  ========
power_mw                  14.142
internal_power_mw          8.435
switching_power_mw         5.627
leakage_power_mw           0.080
clock_power_mw             2.304
sequential_power_mw        5.815
combinational_power_mw     6.023
======================  ========

Per-instance power summed by unit, mW; registers is the part of the total
in the unit's flip-flops and latches, clock pins included:

===================================  ======  ========  =========  =======  ======  ======  =========
unit                                 cells   internal  switching  leakage  total   share   registers
===================================  ======  ========  =========  =======  ======  ======  =========
lane 0                                 2363     0.971      0.584    0.006   1.562   11.0%      0.800
lane 1                                 2374     0.967      0.557    0.006   1.531   10.8%      0.765
lane 2                                 2260     0.954      0.517    0.006   1.476   10.4%      0.762
lane 3                                 2285     0.954      0.532    0.006   1.492   10.5%      0.758
register file                          4122     0.084      0.110    0.006   0.200    1.4%      0.013
accumulators                           4091     1.624      0.444    0.005   2.074   14.7%      1.474
residual                               2892     0.478      0.216    0.008   0.702    5.0%      0.391
slicer                                 4315     0.061      0.024    0.009   0.093    0.7%      0.053
denoiser                               1860     0.043      0.006    0.006   0.055    0.4%      0.046
sequencer                               368     0.238      0.022    0.001   0.261    1.8%      0.242
configuration                          1486     0.002      0.000    0.004   0.005    0.0%      0.004
tile level: port registers and glue     546     0.468      0.099    0.001   0.567    4.0%      0.507
clock gates                             164     0.117      0.019    0.000   0.137    1.0%      0.000
clock-tree buffers                      407     0.762      1.404    0.001   2.167   15.3%      0.000
scan-enable tree                        234     0.000      0.000    0.001   0.001    0.0%      0.000
port buffers                            312     0.045      0.071    0.002   0.117    0.8%      0.000
hold buffers                           2010     0.237      0.058    0.002   0.297    2.1%      0.000
repair buffers                         1160     0.153      0.751    0.002   0.906    6.4%      0.000
logic rebuilt by repair                2084     0.278      0.211    0.008   0.498    3.5%      0.000
===================================  ======  ========  =========  =======  ======  ======  =========
sum                                   35333     8.435      5.627    0.080  14.142  100.0%      5.815
===================================  ======  ========  =========  =======  ======  ======  =========
