arauca_wfg-07: horizontal tracks in the bands, hold margins and cell growth
===========================================================================

Run arauca_wfg-06 signed off with its global route 21 tracks over after the clock tree and 20
over on the repaired placement, and with 27,535 cells placed for 14,665 cells of logic. This
run finds the causes of both and changes the top's settings, constraints and grid. The tile
is unchanged. Every figure below is from ``make arauca_wfg-gds build/arauca_wfg/congestion.rpt``
on 8 threads, and the scripts that counted nets and cells are not part of the project.

Nets through the feeder band
----------------------------

The congestion map of run 06 (``doc/images/arauca_wfg_congestion_06.png``) put the overflow at
the mouth of the east gap of the south SRAM row, on Metal3 in the feeder band under the east
end of ``u_steer_ram`` (x = 1,576 to 1,814 um, y = 619 to 713 um), and at the corners of the
gaps and of the north row. Metal3 and Metal5 are the only horizontal layers there. We counted
the nets whose global routes cross x = 1,700 um on those layers inside the feeder band, after
joining each net to its buffers:

============================================================== ======
kind                                                            nets
============================================================== ======
register bank read-back and carrier NCO logic, without names    129
broadcast to the tiles (coefficients 51, steering 16,
carrier 16, envelope 14)                                        97
SRAM write data (APB table bus 16, coefficient updates 10)      26
steering read data and bit masks                                17
NCO, envelope, reset and scan enable nets                       46
total                                                           315
============================================================== ======

The east gap carried 204 nets against the west gap's 109, and 107 of them turned west under
``u_steer_ram``. Against that demand the band had about 24 horizontal tracks a gcell row. The
row straps of the grid took 5 um of Metal5 every 25 um, a fifth of its tracks, and the global
route kept 15% of Metal5 in reserve, although Metal5 holds no pins.

We first tried to cut the demand by holding the register bank, the NCOs and the envelope in
the control band with a region across its whole width. The placer then kept every other cell
out of that region, pushed 2,600 cells into the feeder band and the north margin, and the
global route overflowed by 10,970 tracks, so that region was dropped. The supply side worked:

* The global route keeps 5% of Metal5 and 30% of Metal3 (15% and 35% before).
* The Metal5 row straps are 2 um wide instead of 5, at the same centres. At first their
  centres moved with the width, and a strap then ran along the tile row's top edge and shut
  19 of the tiles' Metal4 pins in, and the detailed route stopped. With the old centres that
  strap falls on the tiles and is left out, as before.

============================================ ====================== =====================
step                                         overflow after tree    overflow before tree
============================================ ====================== =====================
run 06                                       21                     20
Metal5 5%, Metal3 30%, new hold margins      17                     11
Metal5 row straps 2 um                       5                      1
============================================ ====================== =====================

The remaining tracks lie at the corners of the SRAMs, one track over on each edge. A global
route of the same placement moves by 5 to 10 tracks with the thread count and the diodes that
the stage adds, so the last figures are as low as this floorplan goes by settings. The
detailed route is clean in every run. ``doc/images/arauca_wfg_congestion.png`` is the map
after the change.

Cells and hold buffers
----------------------

=================================== ============ ==========
cells of the final layout           run 06       run 07
=================================== ============ ==========
logic, with registers               14,665       14,853
buffers of timing-driven placement  5,224        5,391
hold buffers and delay cells        2,874        1,109
repair buffers (slew, length, cap)  1,991        1,519
resized copies (remap)              1,047        729
clock tree                          668          833
diodes at the tiles' pins           672          672
port buffers                        385          388
diodes from antenna repair          9            12
total                               27,535       25,506
=================================== ============ ==========

The router's repair on the routed wires added 1,657 of the 2,874 hold buffers. Its log (excerpt
in ``tools/logs/arauca_wfg-07-routed-repair.txt``) gave the cause: all 158 endpoints that it repaired
met hold and missed only the margin, and the buffers brought the worst endpoint next to no nearer to
it.

The repair already reads hold as sign-off does, with the early edges that neighbours bring,
and run 06 read +0.051 ns in the flow against +0.108 ns in sign-off. Hold is now repaired with
0.05 ns in hand up to the global route, as in the tile, and with none on the extracted wires
(``routed_hold_margin``). The hold buffers that remain serve:

=============================================== ============ ==========
first hold buffer in front of                    run 06       run 07
=============================================== ============ ==========
SRAM data, address, mask and enable pins         276          237
sample outputs smp0 to smp3                      129          138
flop data inputs                                 418          52
scan hops (SD pins)                              456          29
other logic                                      144          134
=============================================== ============ ==========

* The SRAMs' data and address pins ask for the most hold of any input at the fast corner.
* The sample outputs leave straight from the tiles' registers. The tree balances the tiles
  against the top's registers at the slow corner, and at the fast corner the tiles' registers
  then run about 0.12 ns ahead of the mean arrival that the output budgets count from, which
  leaves less than the 0.05 ns hold uncertainty. Each bit gets one delay cell.
* The scan hops needed far fewer buffers once the margin was no longer paid twice, so the
  chain order, which ignores the tree's leaves, was left as it is.

Two more changes came from the reports:

* In shift mode the resets bypass their synchronizers onto the whole reset tree, and their
  bound was one core period although shift runs at 40 ns. The tester holds the resets for a
  shift period, so the bound is now the mode's own period. The repair no longer builds the
  reset tree for 7.27 ns in shift mode.
* One leaf net of the clock tree took ``u_nco1.freq`` registers on both sides of
  ``u_steer_ram``, and the wire round the SRAM slowed the edge at the far ones to 222 ps at the
  typical corner (limit 150 ps, seen by ``signoff run --only timing``). Leaf clusters now span
  100 um at most.

The timing-driven placement's 5,400 buffers and the scan enable's tree (979 buffers of them)
were not changed.

Results
-------

================================ ================ ================
figure                            run 06           run 07
================================ ================ ================
setup, sign-off, slow             +1.017 ns        +0.923 ns
hold, sign-off, fast              +0.108 ns        +0.087 ns
setup, flow, final, slow          +0.070 ns        -0.089 ns
hold, flow, final, fast           +0.051 ns        +0.038 ns
cells                             27,535           25,506
cell area (sign-off)              451,597 um2      431,130 um2
global route overflow             21 / 20          5 / 1
power at the workload             89.2 mW          89.0 mW
================================ ================ ================

The flow reads its final figures with the sign-off aim, and its setup miss is the recovery of
the core reset's release at its synchronizer, which sign-off reads with 0.9 ns to spare. The
whole sign-off run of this layout (``signoff run signoff/arauca_wfg.toml -j 4``) passed every
check but ``record``, whose figures this run moves: cell area and the longest
``set_max_delay``, now the 40 ns of shift mode.
