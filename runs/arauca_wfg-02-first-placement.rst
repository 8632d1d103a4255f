arauca_wfg-02: first top floorplan and placement
================================================

The first run of the top through floorplan, scan swap, power grid, global placement, scan
stitching and the repair stage, with the four tiles as hard macros. The tiles are read from
views of the tile's repaired placement (``build/arauca_wfg/tile_views``): a LEF abstract and
Liberty at each corner, each written in a session of its own. Synthesis gave 15,308 cells and
3,279 registers. Timing is at the slow corner with 5% derates and the setup uncertainty, on
ideal clocks and placement parasitics.

The floorplan script sizes the die from the stack of bands, using the planned band heights
(strip 20 um, feeder band 70 um, control band 175 um, halos counted in the bands). With
tiles of 589.92 x 589.68 um the stack is 1,130 um high, so the die is 2,825.55 x 1,130.22 um.
The tile row (2,420 um with 20.16 um channels) is narrower than that and stands centred.

================================ ==================== ====================
figure                            after placement      after repair
================================ ==================== ====================
setup WNS, func                   -3.456 ns            -0.312 ns
setup TNS, func                   -188.0 ns            -1.652 ns
setup WNS, shift                  +0.605 ns            +0.684 ns
cells                             19,599               21,752
cell area                         361,570 um2          380,380 um2
utilization of the rows           39.1%                41.1%
global route overflow             \-                   806 tracks
================================ ==================== ====================

The global route of the repaired placement overflowed by 806 tracks on 652 gcell edges:

=========== ========== ===============
layer        usage      overflow
=========== ========== ===============
Metal2       35.0%      5 tracks
Metal3       47.8%      501 tracks
Metal4       19.9%      1 track
Metal5       33.5%      67 tracks
TopMetal1    12.7%      232 tracks
=========== ========== ===============

Most of the Metal3 overflow lay in the feeder band below the east gap of the south row
(80 um), where the wires through the gap turn east and west. The tile abstract blocked all of
Metal5 over the tiles, although the tile uses it only for its supply straps, so every
east-west wire of the broadcast to the tiles had to stay in the feeder band's 30 um of rows.
Over the SRAMs, TopMetal1 kept a single track a gcell beside its 10 um straps. The next run
(arauca_wfg-03) changes the abstract, the gaps, the feeder band and the straps.

Before repair, func mode misses on long unbuffered nets and on the carrier NCOs, whose 32-bit
accumulators synthesis mapped as ripple chains (``u_nco1.phase`` to itself). Repair left
1.7 ns of TNS, mostly the APB read-back path and the NCOs. Hold is not repaired yet: the SRAM
data inputs miss hold by up to 0.66 ns at the fast corner.

Not yet run: clock tree, hold repair, routing and every check that needs them.
