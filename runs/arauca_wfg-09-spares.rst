arauca_wfg-09: spare cells at the top
=====================================

The top carries 36 clusters of spare cells, the tile's mix (``flow/spares.tcl``, settings in
``flow/arauca_wfg/settings.tcl``). The grid is stretched from a pitch of 340 x 150 um to fit the core a
whole number of times, halved in x above the south SRAM row, and a grid point whose cluster would cover a
macro, a halo or a blockage moves to the nearest free place within half a pitch, or is dropped. Soft
blockages count, so no cluster lands in the south row's gaps or beside the tile row.

These grids were tried at placement, with their counts and the largest distance from a placed logic cell
to a spare of each kind (``make arauca_wfg-check``). We kept the last, which gives about 2% of the cells
and the output strip its own spares:

=====================================================  ========  ==========  ==============
grid                                                   clusters  area (um2)  reach (um)
=====================================================  ========  ==========  ==============
250 x 100 um, half pitch in x in the control band      53        10,578      not measured
275 x 150 um, the same                                 38        7,584       not measured
275 x 150 um, one cluster a band and column            29        5,788       344 to 361
275 x 150 um, half pitch above the south row           31        6,187       299 to 311
the same, grid fitted to the core                      37        7,385       176 to 187
275 x 135 um, fitted                                   43        8,582       170 to 178
250 x 150 um, fitted                                   40        7,983       163 to 173
300 x 150 um, fitted                                   32        6,387       206 to 226
340 x 150 um, fitted, and a row in the output strip    36        7,185       208 to 216
=====================================================  ========  ==========  ==============

Grid points that lie between two bands of rows first found places in the same band, which gave the
feeder band two rows of clusters; a cluster now keeps half a pitch from the others. The first grids
started half a pitch plus their remainder inside the core, which left the learner's registers in the
north-east corner 350 um from a spare; the grid is now fitted to the core. On the routed top the farthest
cells were the sample streams' port and hold buffers in the output strip, 760 um from the feeder band's
spares, so a row of two-row clusters now runs in the strip under the tiles (its top row touches the
tiles and is cut). The kept grid gives 16 clusters in the control band, 5 round the north row, 8 in the
feeder band and 7 in the strip.

The tile grew to 585.12 x 585.90 um (run wfg_tile-11). Its pin edge lies on a gcell edge, so the output
strip fell from 15.12 to 11.34 um and the die stayed 2,749.95 x 1,099.98 um. Sync, APB, clock and scan
pins are where they were. The sample streams moved with the tiles (``smp0_*`` now 198.72 to 735.84 um).

==============================  =====================  =====================
figure                          release 1.1            this run
==============================  =====================  =====================
cells placed (spares)           25,783                 26,507 (540)
cell area                       424,981 um2            433,460 um2
setup at slow, hold at fast     +0.993, +0.067 ns      +1.094, +0.069 ns
flat insertion, skew (slow)     1.645 to 1.926, 0.281  1.565 to 1.855, 0.289
power at slow                   74.38 mW               75.91 mW
static drop at slow             0.099%                 0.094%
global route overflow           1 before the tree,     0 before the tree,
                                4 after                2 after
two abutted instances, hold     +0.181 ns at fast      +0.227 ns at fast
==============================  =====================  =====================

The figures are from ``signoff run signoff/arauca_wfg.toml -j 8 --record`` (SIGNOFF PASS, 30 passed),
``make checks`` and the global route of the repaired placement (``make build/arauca_wfg/congestion.rpt``,
which reports no overflow and so writes no report). The spare flops in the output strip are clocked from
leaf buffers at the tile row's ends. ``make check-spares`` on the routed top reads 208 to 216 um from any
logic cell to a spare of each kind, the clock tree's own buffers left out.
