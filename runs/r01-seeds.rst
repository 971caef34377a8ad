R01 seed count from trial synthesis
===================================

The seed count SEEDS was chosen by synthesizing the full RTL at 6, 8 and 10 with the project's
synthesis script (register names, count and polarity kept, slow corner, technology LEF for wires), at
commit 636544f. Only the parameter changed between the runs.

=====  ======  =========  ==============  =====================================
SEEDS  cells   registers  area (um2)      synthesis estimate of setup margin
=====  ======  =========  ==============  =====================================
6      37,359  5,022      955,964         0.004 ns
8      40,709  5,399      1,001,978       0.000 ns
10     45,641  5,776      1,065,158       0.09 ns
=====  ======  =========  ==============  =====================================

The areas include the eight SRAMs (403,913 um2). Each seed adds about 1,700 cells: an accumulator of
about 390 cells, a list entry with its comparators in the seed list, a staged entry, and its share of
the window removal in the density unit. The fixed part is larger than the plan assumed. The density
unit alone is about 15,000 cells, most of it in the 62 live and 64 removal bin counters, and the
window unit about 6,300.

SEEDS = 6 comes nearest the planned 32,000 cells and is the delivered value. No function was cut or
padded to approach the figure. It is still 17% above the plan, which the floorplan absorbs because the
outline is sized from the measured area.
