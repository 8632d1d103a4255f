arauca_wfg-08: the instance's outline from the 58% tile, and the last tracks of overflow
========================================================================================

The tile of run wfg_tile-10 is 580.32 x 582.12 um, 9.6 um narrower and 7.6 um lower than release
1.0's, so the stack of bands that sets the die's height came down with it. This run recomputes the
outline at 2.5:1, tries floorplans that lower the stack further, and goes after the global route's
last tracks of overflow. Every figure is from ``make arauca_wfg-gds build/arauca_wfg/congestion.rpt``
on 8 threads, with the flow's final reports, which now read as sign-off does (run
flow-signoff-agreement). "Placed setup" is the worst setup slack after the repair that follows
placement, with the flow's aim margins and ideal clocks, so it reads below the routed figure.

Floorplans tried
----------------

===  ===========================================================  ===================  ==========  ============================  ============  ========================
run  floorplan                                                    die (um)             area (mm2)  overflow before / after tree  placed setup  routed setup / hold (ns)
===  ===========================================================  ===================  ==========  ============================  ============  ========================
1.0  release 1.0                                                  2,872.80 x 1,149.12  3.301       4 / 3                         +0.141        +0.951 / +0.071
A    release 1.0's bands on the new tile                          2,853.90 x 1,141.56  3.258       10 / 7                        -0.136        not compared
B    A with a 3-row output strip, north row at the die's edge     2,778.30 x 1,111.32  3.088       2 / 14                        -0.537        not compared
C    B with a control band of 155 um                              2,721.60 x 1,088.64  2.963       fails
D    B with pin edges on gcells, north row in the core, reserves  2,806.65 x 1,122.66  3.151       1 / 1                         -0.299        +0.841 / +0.074
E    D with a control band of 160 um                              2,768.85 x 1,107.54  3.067       1 / 1                         -0.384        +0.993 / +0.067
F    D with a control band of 155 um                              2,749.95 x 1,099.98  3.025       2 / 1                         +0.129        +0.981 / +0.068
F'   F, repair keeping a fifth of each slew limit (kept)          2,749.95 x 1,099.98  3.025       1 / 4                         -0.326        +0.961 / +0.068
G    D with a control band of 150 um                              about 2,731 x 1,092  2.98        fails
===  ===========================================================  ===================  ==========  ============================  ============  ========================

In D and after it the reserves are Metal3 20% and Metal4 5% (below). C and G stop in the floorplan
script, because the north SRAM row's west group runs off the die.

We kept F, the smallest die that places and closes, 8.4% less area than release 1.0, with the slew
margin of F' (see Sign-off below). Its control band
is 154.82 um, and below about 152 um the die is narrower than the north row's west group and half of
the pin corridor (1,369 um from the centre), as C and G show. A lower control band did not cost
timing. Its rows are fuller, 77.6% taken by cells in F against 65.5% at release 1.0, and F and E
route with more setup slack than D. Hold took more buffers, 1,100 in F against 897 in D.

The output strip of release 1.0 (22.68 um) held nothing but the sample streams' port buffers and
their delay cells, 456 cells in 3,157 um2, so it is now the few rows that the tile row's alignment
leaves (15.12 um). The 20 um halo that release 1.0 kept north of the north SRAM row guarded nothing,
since no cell is placed there and no pin is reached from there, so the row now ends at the core's
edge. In B it stood in the die's margin, outside the core, which D and later corrected.

The last tracks of overflow
---------------------------

A's global route ended 10 tracks over before the tree and 7 after it, at the corners of the south
row's gaps, and B's after the tree at the tiles' corners where the channels open into the feeder
band, all in gcells that a block's edge cut in two. Such a gcell keeps only part of its tracks, while every net to the pins along that edge is
reached through it. From D on, the floorplan puts the tile row's top edge and both SRAM rows' pin
edges on edges of the global router's 7.2 um gcells, and the tiles' corners no longer show. That
took the overflow to one or two tracks.

After that, every run ended with one to ten gcell edges one track over their reserve, and the router
reported each as still having free tracks (GRT-9010), which is where it stops. The edges are on
Metal2 and Metal3 only, the two layers with large reserves, at the corners of the east gap of the
south row and along the bottom of ``u_steer_ram``'s pin halo. We tried, on floorplan D, where a
change is listed with others it was run with them:

=======================================================================  ====================
change                                                                   overflow before /
                                                                         after tree
=======================================================================  ====================
reserves of release 1.0 (Metal2 65%, Metal3 30%, Metal4 15%)             2 / 2
Metal4 5%                                                                2 / 4
Metal3 25%, Metal4 5%                                                    2 / 3
Metal3 20%, Metal4 5% (kept)                                             1 / 1
Metal3 15%, Metal4 5%, with long nets and channel blockages (below)      10 / 2
Metal2 55%, Metal3 20%, Metal4 5%                                        1 / 2
Metal2 45%, Metal3 25%, Metal4 5%                                        3 / 1
Metal2's reserve on the rows only, 30% in halos and gaps, with the same  2 / 5
feeder band one gcell taller                                             2 / 1, 2 / 6
nets over 300 um kept to Metal4 and above                                1 / 3, 1 / 2, 2 / 4
routing blockages over the tile channels, with long nets                 1 / 6
south row gaps of 150 um, with long nets, channel blockages, Metal3 20%  1 / 5
global route without timing weights                                      4 / 6, 10 / 6
=======================================================================  ====================

None reached zero, and the figures move by a few edges with any change, so we kept the reserves
whose reasons stand on their own: Metal4 and Metal5 hold no pins and their straps are already
blockages, and Metal3 carries the broadcast east-west in the feeder band. The routing blockages,
the long-net layers and the wider gaps were dropped. F' ends 1 track over before the tree and 4
after it. The detailed route is clean (``Number of violations = 0``).

Sign-off
--------

The first whole sign-off run of F failed ``electrical`` on one pin at the typical and fast corners:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 1 pins over; worst u_steer_ram.u_macro/A_DIN[51] 0.479 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_steer_ram.u_macro/A_DIN[51] 0.4169 ns (at most 0.38)

The SRAMs' Liberty limits their input slew to 0.595 ns at the slow corner but to 0.476 ns at the
typical and 0.38 ns at the fast one. ``tbl_wdata[3]`` reaches four write data pins spread over the
784 um of ``u_steer_ram``, and its last inverter drove 0.19 pF of routed wire, which read 0.61 ns at
the slow corner too. Design rule repair now keeps a fifth of each slew limit in hand at the top
(``slew_margin``), which gives F'. The pin then reads 0.26 ns at the slow corner, and the whole
sign-off run of F' ends in SIGNOFF PASS: setup +0.993 ns at slow, hold +0.067 ns at fast, 25,783
cells, static drop 0.099% at the slow corner.
