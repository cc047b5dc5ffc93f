Sign-off's figures (B), mW:

======================  ========
figure                  mW
======================  ========
power_mw                  13.758
internal_power_mw          8.190
switching_power_mw         5.490
leakage_power_mw           0.078
clock_power_mw             2.128
sequential_power_mw        5.845
combinational_power_mw     5.785
======================  ========

Per-instance power summed by unit, mW; registers is the part of the total
in the unit's flip-flops and latches, clock pins included:

===================================  ======  ========  =========  =======  ======  ======  =========
unit                                 cells   internal  switching  leakage  total   share   registers
===================================  ======  ========  =========  =======  ======  ======  =========
lane 0                                 2465     0.981      0.601    0.006   1.588   11.5%      0.809
lane 1                                 2431     0.971      0.565    0.006   1.542   11.2%      0.769
lane 2                                 2441     0.977      0.561    0.006   1.544   11.2%      0.776
lane 3                                 2345     0.963      0.549    0.006   1.518   11.0%      0.762
register file                          4122     0.085      0.110    0.006   0.201    1.5%      0.013
accumulators                           4097     1.624      0.445    0.005   2.075   15.1%      1.474
residual                               2883     0.479      0.215    0.008   0.701    5.1%      0.394
slicer                                 4349     0.061      0.024    0.009   0.094    0.7%      0.053
denoiser                               1872     0.042      0.006    0.006   0.054    0.4%      0.045
sequencer                               368     0.239      0.022    0.001   0.262    1.9%      0.243
configuration                          1486     0.002      0.000    0.004   0.005    0.0%      0.004
tile level: port registers and glue     548     0.479      0.102    0.001   0.582    4.2%      0.503
clock gates                             164     0.127      0.018    0.000   0.145    1.1%      0.000
clock-tree buffers                      394     0.588      1.373    0.001   1.962   14.3%      0.000
scan-enable tree                        222     0.000      0.000    0.001   0.001    0.0%      0.000
port buffers                            312     0.046      0.072    0.002   0.120    0.9%      0.000
hold buffers                           2220     0.242      0.059    0.002   0.303    2.2%      0.000
repair buffers                          875     0.098      0.632    0.002   0.733    5.3%      0.000
logic rebuilt by repair                1487     0.184      0.134    0.006   0.324    2.4%      0.000
===================================  ======  ========  =========  =======  ======  ======  =========
sum                                   35081     8.190      5.490    0.078  13.758  100.0%      5.845
===================================  ======  ========  =========  =======  ======  ======  =========
