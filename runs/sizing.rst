Sizing at the first synthesis
=============================

The plan sized the block at about 37,000 cells a tile and 28,000 at the
top, 325,000 in all, with four lanes a tile. We synthesized the tile at
each accepted lane count with the project's synthesis script (commit
44a5e08, ``make lane-counts``) and the top at four lanes
(``make synth-vaasa_det``).

======  ==========  =========  ==========  ==================
lanes   tile cells  top cells  block       group interval
======  ==========  =========  ==========  ==================
2       22,216      7,854      185,582     8,256 cycles
3       27,722      8,237      230,013     5,520 cycles
4       28,599      8,025      236,817     4,128 cycles
======  ==========  =========  ==========  ==================

The top's counts at two and three lanes come from a synthesis with the tile
as a black box during RTL work. The group intervals are from the bench at
four lanes and from the RTL's own benches at two and three.

Four lanes come nearest the planned size and are the only count that meets
the 4,300-cycle interval, so L = 4 stays. The block is about 27% under the
plan's count. The register file is 1,731 cells against 8,000 planned,
because at four lanes each lane port selects among the eight entries it can
reach, and the top's feeders need 8,025 cells against 28,000. No logic was
added to reach the planned figure.

At L = 4 the tile's units are:

==================  ======  ======  ==========
unit                cells   flops   area (µm²)
==================  ======  ======  ==========
lanes (four)        10,277  1,204   1,456
accumulators        4,059   1,166   602
denoiser            7,050   1,142   1,051
residual unit       3,079   566     453
register file       1,731   768     334
configuration       1,122   912     295
sequencer           261     95      41
ports and wiring    1,020   262     151
==================  ======  ======  ==========

Placement
---------

The tile placed at 59% utilization in 112.32 × 79.92 µm with a worst
setup slack of +55.6 ps at SS in func, scan flops swapped in and four chains
stitched (ideal clock). The top placed with +75.7 ps and a hold slack of
+0.5 ps, using the placed tile's views. Before the scan pipelines were
added to the RTL the top missed by 109.5 ps, every failing path being a
scan port path across the die (scan_in to column 3, and column 0 to
scan_out), since the func budget of 355 ps leaves no time for 450 µm of
wire. Two register stages on each of the 32 tile chains removed those
paths.

The tile's placed IR figure, 0.87% on VDD and 1.28% on VSS against 0.5%,
comes from the placer's default switching activity. It is listed as open
until the workload's activity is read by the sign-off run.
