arauca_wfg-04: routed tile views and the overflow at the gap corners
=====================================================================

The top now reads the routed tile's own views (``build/wfg_tile/views``), which
``flow/views.tcl`` writes from the tile's final database. Their abstract keeps no obstruction
above Metal4, the tile's top signal layer, so the top can route over the tiles on Metal5 between
the tile's supply straps, which stand in the abstract as pins. The views of the repaired
placement and their script are gone. With the routed tile's Liberty the repaired top read
-0.507 ns of setup instead of +0.124 ns, and the global route of the repaired placement
(``make arauca_wfg-congestion``) overflowed by 108 tracks, 80 of them on Metal3.

Most of the overflow sat in two columns of gcells at the corners of ``u_steer_ram`` next to the
gaps of the south row, across the whole feeder band and the foot of the control band:

.. code-block:: text

   H 22 24 2 1800.0 676.8     (horizontal, capacity 22, usage 24, at x, y in um)
   H 22 23 1 1821.6 633.6
   H 23 25 2 1800.0 856.8

Every net from the west of the control band that takes the east gap turns there, beside the
rows that the placer had packed to the soft blockage of the gap. We looked at where the cells
stood. Over a thousand cells sat in the rows west of tile 0 (x < 226 um, below the feeder band),
and about a hundred others, NCO and feeder registers among them, in the output strip under the
tiles, so their wires ran down the tile channels and along the feeder band. The NCO registers
were spread over 1,500 um of the bands. Those rows serve only the sample streams' port buffers,
which repair adds later.

We tried in turn, each judged by the global route of the repaired placement:

================================================ =========== =====================================
change                                            overflow    kept
================================================ =========== =====================================
routed tile views (start)                         108         yes
NCO registers in a region east of the centre      916         no, the region's edges overflowed
soft blockage 60 um wider than each gap's mouth   149         no, the halo under the row overflowed
Metal3 reserve 0.4 instead of 0.5                 19          replaced by 0.35
soft blockages over the strip and the side rows   6 to 75     yes
Metal3 reserve 0.35                               6 to 24     yes
placer judges congestion by the router's reserve  0 to 31     yes
TopMetal1 tracks 3.28 um apart (run 05)           2           yes
================================================ =========== =====================================

The ranges are over three or four draws of the placer, which moved the figure by tens of tracks
at every setting, so no step was taken on a single draw. A feeder band one row taller (98.28 um)
gave 6 to 18 over four draws, no better than 94.50 um, and the die stays 2,872.80 x 1,149.12 um.
The Metal3 reserve is now 35% of its tracks, still more than twice the tile's 15%, whose rows
are fuller. The placer's routability estimate now reads the same layer reserves as the global
route (``place_by_route_adjustments``), so it swells cells where the router will be short of
horizontal tracks. The flow's stages check the constraints of every layout stage; an input port
that drives nothing (``apb_addr[1:0]`` and ``apb_enable``, which the bridge does not read) is
listed as an unconstrained endpoint once its budget counts from the tree, and no longer stops
the stage.

The picture ``doc/images/arauca_wfg_congestion.png`` shows the global route of the final
repaired placement, with the scan gates of run 05, 20 tracks over on 20 gcell edges and none over
its physical tracks. What the global route after the clock tree gives is in run arauca_wfg-05.
