arauca_wfg-03: Metal5 over the tiles, wider gaps and feeder band, sync registers at the centre
==============================================================================================

Run arauca_wfg-02 overflowed the global route by 806 tracks, most of them on Metal3 in the
feeder band. We changed the floorplan in the following steps and judged each by a global
route of the repaired placement (``make arauca_wfg-congestion``):

1. The tile abstract keeps no obstruction on the layers above the tile's top signal layer
   (Metal4). Metal5 holds only the tile's supply straps there, which stand in the abstract as
   pins, so the top can run east-west wires over the tiles between them. The row straps of the
   top's grid are kept off the tiles by a Metal5 obstruction that stands only while the grid
   is built.
2. The gaps of the south SRAM row grew from 80 to 120 um. About 410 nets cross the row.
3. TopMetal1 straps are 6 um wide instead of 10, and the global route keeps all three of
   TopMetal1's tracks a gcell (adjustment 0), since 0.15 cut them to two. The SRAMs' Metal5
   straps went from a 20 um to a 40 um pitch, which still puts a VDD strap over both the
   periphery's VDD! and the array's VDDARRAY! of the 64 x 64 SRAMs.
4. The feeder band grew from 70 to 90 um, so that it holds 50 um of rows over the south row's
   40 um pin-side halo.

================================ ============ =============================================
step                              overflow     where
================================ ============ =============================================
arauca_wfg-02                     806          Metal3 in the feeder band, TopMetal1
1, Metal5 open over the tiles     524          Metal2 in the east gap, TopMetal1
2, gaps of 120 um                 276          Metal3 in the feeder band, TopMetal1
3, TopMetal1 straps and pitch     214          Metal3 in the feeder band
4, feeder band of 90 um           19           mouths of the gaps
================================ ============ =============================================

Each placement moves the figure by tens of tracks, and by several hundred in one case: the
SRAM strap pitch alone took one run from 214 to 774 before the wider feeder band brought it
to 19. Neither a feeder band of 100 um (39 tracks) nor a placement density of 0.55 (19) did
better than 90 um.

The other changes are for timing. The first placements put both ranks of the sync bus
pass-through registers (``u_sync.pass_first``, ``u_sync.pass_second``) beside tile 0, at the
west edge, and the east outputs then missed their 2.6 ns budget after repair:

.. code-block:: text

   u_sync.pass_second[*]/Q -> sync_out_cmd[*]        -0.552 ns

A placement region of 116 um at the die's centre in the control band now holds those 106
registers, as the plan places them. Soft blockages cover the south row's gaps from the tiles'
north edge to the top of the row, and row pieces narrower than a pair of Metal4 straps are
cut (the tile channels and a 68 um sliver west of ``u_desc_ram``). The stitch stage now
legalizes the placement before it orders the chains, because global placement leaves cells
in the SRAMs' halos next to their pins, and the floorplan check then holds at that stage.

The die is now 2,872.80 x 1,149.12 um (2.5:1).

================================ ==================== ====================
figure                            after placement      after repair
================================ ==================== ====================
setup WNS, func                   -3.023 ns            +0.124 ns
setup TNS, func                   -94.17 ns            0
setup WNS, shift                  -0.804 ns            +0.129 ns
cells                             19,876               22,677
cell area                         364,408 um2          389,153 um2
utilization of the rows           35.1%                37.5%
global route overflow             \-                   106 tracks
================================ ==================== ====================

The global route of the final placement overflows the adjusted capacity by 106 tracks on 98
gcell edges, in and beside the east gap of the south row and at the mouth of the west gap.
No edge is over its physical capacity (``doc/images/arauca_wfg_congestion.png``). After
placement, func mode misses on the NCO accumulators (``u_nco1.phase``, -3.02 ns), the
learner's element select into the feeder (-2.06 ns), the still unbuffered reset tree
(-1.57 ns) and the APB read-back multiplexer (-1.50 ns). Repair closes every setup path in
both modes. Hold at the SRAM data inputs misses by up to 0.66 ns at the fast corner, on
ideal clocks.

``signoff run signoff/arauca_wfg.toml --early build/arauca_wfg/stitch.def`` gives SIGNOFF
PARTIAL: lock, sdc (21 items), constrained (19) and exceptions (3) pass. The crossings check,
run on the same DEF, passes 8 of 8 items.

Not yet run: clock tree, hold repair, routing and every check that needs them. The tile views
come from the tile's placement before its clock tree, so their clock pin carries a minimum
pulse width of about 25 ns from the unbuffered clock net; figures that rest on them are
estimates.
