synthesis-01: cell counts and the CORDIC depth
==============================================

The requirements estimate 14,000 cells a tile and 16,000 at the top, 72,000 in all, and let the
CORDIC iteration count move between 13 and 18 to bring the tile near its estimate. We
synthesized the tile at the slow corner with the project's synthesis script at both ends of the
likely choice, and the top with the tiles as black boxes.

============================== ========= ========== ============
netlist                         cells     registers  cell area
============================== ========= ========== ============
tile, 16 iterations             10,455    1,062      145,021 um2
tile, 18 iterations             10,963    1,113      151,807 um2
top without tiles, SRAMs in     15,216    3,270      706,125 um2
============================== ========= ========== ============

The tile grows by about 250 cells an iteration, so even 18 iterations stay about 3,000 cells
under the estimate, which had assumed twice the flops that the pipeline needs. We therefore set
``CORDIC_ITERATIONS`` to 18, the count that comes nearest 14,000. The start latency L is then
11 + 9 = 20 cycles, within the limit of 22. At 18 iterations the instance synthesizes to
4 x 10,963 + 15,216 = 59,068 cells before scan, clock tree and repair. The top's count is
within 5% of its estimate.

The tile's 18-iteration figures are from the flow's own synthesis in ``build/wfg_tile``; the
16-iteration figures are from the same script before the package changed. The top's count is
from ``build/arauca_wfg/synth.v`` with the RTL of commit 8162435 plus the APB and learner units.
