Sign-off's figures (A), mW:

======================  ========
figure                  mW
======================  ========
power_mw                  14.131
internal_power_mw          8.447
switching_power_mw         5.603
leakage_power_mw           0.081
clock_power_mw             2.326
sequential_power_mw        5.835
combinational_power_mw     5.970
======================  ========

Per-instance power summed by unit, mW; registers is the part of the total
in the unit's flip-flops and latches, clock pins included:

===================================  ======  ========  =========  =======  ======  ======  =========
unit                                 cells   internal  switching  leakage  total   share   registers
===================================  ======  ========  =========  =======  ======  ======  =========
lane 0                                 2391     0.975      0.598    0.006   1.580   11.2%      0.806
lane 1                                 2245     0.953      0.543    0.006   1.502   10.6%      0.768
lane 2                                 2347     0.964      0.555    0.006   1.525   10.8%      0.773
lane 3                                 2177     0.934      0.522    0.005   1.462   10.3%      0.756
register file                          4120     0.085      0.112    0.006   0.204    1.4%      0.013
accumulators                           4088     1.624      0.445    0.006   2.074   14.7%      1.474
residual                               2786     0.473      0.210    0.007   0.690    4.9%      0.392
slicer                                 4332     0.060      0.024    0.009   0.093    0.7%      0.053
denoiser                               1851     0.043      0.006    0.006   0.055    0.4%      0.046
sequencer                               368     0.238      0.022    0.001   0.261    1.8%      0.242
configuration                          1486     0.002      0.000    0.004   0.005    0.0%      0.004
tile level: port registers and glue     548     0.474      0.104    0.001   0.579    4.1%      0.507
clock gates                             164     0.117      0.035    0.000   0.152    1.1%      0.000
clock-tree buffers                      405     0.757      1.403    0.002   2.162   15.3%      0.000
scan-enable tree                        219     0.000      0.000    0.001   0.001    0.0%      0.000
port buffers                            312     0.044      0.071    0.002   0.117    0.8%      0.000
hold buffers                           2141     0.270      0.063    0.002   0.336    2.4%      0.000
repair buffers                          859     0.098      0.636    0.002   0.736    5.2%      0.000
logic rebuilt by repair                2626     0.334      0.253    0.009   0.597    4.2%      0.000
===================================  ======  ========  =========  =======  ======  ======  =========
sum                                   35465     8.447      5.603    0.081  14.131  100.0%      5.835
===================================  ======  ========  =========  =======  ======  ======  =========
