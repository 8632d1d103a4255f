fill-01: density fill at both levels, the kit's density rules and timing with the fill
====================================================================================

Release 3.0's GDS held no density fill, and the kit's density rules had never run on it. This run adds
a fill stage after the final one at both levels (``flow/density_fill.py``, writing
``build/LEVEL/final_filled.gds``), runs the density rules, and bounds what the fill does to timing. The
plan, section Fill, gives the layers, keep-outs and patterns that it ended with.

Density before any fill
-----------------------

The kit's density deck on release 3.0's GDS (``density.drc``, run by hand on ``final.gds``):

==========  ======  ======  ======  ======  ======  ======  ======  =========  =========
level       Activ   GatPoly Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
==========  ======  ======  ======  ======  ======  ======  ======  =========  =========
tile        34.62   21.77   27.16   8.67    11.01   10.61   18.63   0          0
top         30.73   19.54   25.18   11.41   16.18   15.10   19.98   16.18      0
==========  ======  ======  ======  ======  ======  ======  ======  =========  =========

The global minimum is 35% for Activ and Metal1 to Metal5, 15% for GatPoly and 25% for the top metals,
and the maximum 55% for Activ and 60% for the metals (figures in percent of the die).

The kit's fill scripts
----------------------

The kit's ``filler.py`` was run where it is installed (``klayout -n sg13g2 -zz``) on a copy of each
GDS with a seal-ring frame drawn 0.5 um inside the die, since the scripts fill only inside one. On the
tile it took 3 minutes. On the top it took 35 minutes and 9.0 GB, and its Activ and GatPoly step was
most of that. Neither result meets the rules:

==========  ======  ======  ======  ======  ======  ======  ======  =========  =========
level       Activ   GatPoly Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
==========  ======  ======  ======  ======  ======  ======  ======  =========  =========
tile        35.17   22.09   27.61   10.51   12.10   19.86   42.54   44.11      44.11
top         35.74   22.57   30.70   19.49   22.16   24.99   36.03   35.34      46.53
==========  ======  ======  ======  ======  ======  ======  ======  =========  =========

Its Metal fill places whole 1 x 1 um and 3.5 x 3.5 um squares on a fixed grid, 1.5 to 2 um apart, and
needs a free square of 4.3 um for the larger one. Between routed wires on 0.48 um tracks few such
squares fit, so Metal2 gained under 2 points in the tile. The spacing comes from a dialog that batch
mode skips. The fill stage therefore applies the kit's rules itself: its tables
(``sg13g2_tech_default.json`` with the process file over it) for every spacing and pattern, and its full
deck's MFil.a1 and MFil.b for the smallest piece and space.

First fill and its DRC
----------------------

The first fill cut each 4.4 um square of a grid to the free area and dropped pieces narrower than 1 um.
The tile then met the density rules, but its full deck found thin and close pieces:

.. code-block:: text

   fail rule/M2Fil.a1: 306 of 'Min. Metal2:filler width = 1.00'
   fail rule/M2Fil.b: 145 of 'Min. Metal2:filler space = 0.42'
   fail rule/M3Fil.a1: 118 of 'Min. Metal3:filler width = 1.00'
   fail rule/M3Fil.b: 54 of 'Min. Metal3:filler space = 0.42'

Dropping the narrow parts had split pieces at their necks into two that stood 0.135 um apart, and left
notches in others. Each piece that breaks the width or the space anywhere is now dropped whole, which
cost Metal2 4 points at a 0.6 um gap between squares, so the gap went to 0.5 um (0.42 um is the rule)
and Metal4's to 1.0 um to stay clear of its 60% maximum. The tile's sign-off then passed with DRC (main
and extra rules) and LVS on the filled GDS.

Density with the fill
---------------------

``make density`` (``signoff/LEVEL_density.toml``, ``--only drc`` with the density rules):

==========  ======  ======  ======  ======  ======  ======  ======  =========  =========
level       Activ   GatPoly Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
==========  ======  ======  ======  ======  ======  ======  ======  =========  =========
tile        35.81   21.91   47.59   38.06   38.38   49.78   43.15   0          0
top         35.93   19.82   50.73   43.70   43.20   48.92   43.63   43.50      0
==========  ======  ======  ======  ======  ======  ======  ======  =========  =========

Every global rule passes on the layers that a level owns, and so does every 800 x 800 um window
(AFil.g2/g3, MnFil.h/k). Each level's run then reads SIGNOFF PARTIAL with the drc check open on the
listed rows alone: TM1.c and TM2.c at the tile, which draws no top metal, and TM2.c at the top, which
leaves TopMetal2 to the chip (``signoff/pending``). The top's run took 30 minutes beside other work,
most of it in the windowed rules. The main sign-off of each level, without the density rules, passes
with DRC and LVS on the filled GDS.

Two instances side by side (``make check-fill-abutment``, the kit's main deck on an 80 um strip across
the shared edge) leave no marker within 20 um of the edge. The strip's own cut borders give 1,171
markers of cells cut in half, which the check does not count. With the fill drawn again up to the die
edge (``make broken-fill-abutment``) it fails with 204 markers at the edge, M4Fil.a2 among them, where
the fill of the two instances merges into pieces over 5 um wide.

The top's first fill broke TM1Fil.b (3.0 um between TopMetal1 fill boxes) at three places in the full
deck: boxes of two free areas that lie closer than the pattern's gap stood on patterns of their own. A
box under the rule's space to another is now taken out again, and the same holds for Activ (0.42 um)
and GatPoly (0.8 um) fill; the tile's fill did not change.

Does the extraction see fill?
-----------------------------

``make fill-extraction`` writes the tile's DEF again with its 64,468 fill rectangles as the DEF's own
FILLS (``scripts/fill_parasitics.tcl``) and extracts it twice. Sign-off's extraction
(``signoff run signoff/wfg_tile_fill.toml -D fill=fills --only parasitics``) gives every one of the
12,402 nets the capacitance that it has without the fill, 61,099.0 fF in all at slow: it does not see
fill. The layout flow's own extraction engine does: with the fill in its database the total at nominal
rose from 54,565 to 59,984 fF (+9.9%, run signoff-10). The flow never holds the fill, since it is drawn
into the GDS after the final stage, so neither extraction that signs off a level counts it.

Timing with the fill as ground
------------------------------

The bound writes every fill piece into the DEF as a stripe of VSS (``make fill-bound``), so that the
sign-off extraction couples each wire to it at every corner as to ground. A floating piece couples a wire
to its other neighbours in series, through less than that, so grounded fill bounds it from above. The
sign-off command's timing and power checks then run on that DEF. The grounded pieces split VSS into
islands, which the drop analysis refuses (``drop/VSS: VSS is not in one piece``), so the drop with the
fill is the release's drop scaled by the bound's power (``scripts/fill_drop.py``): the fill carries no
current and is no part of the grid.

==============================================  ==================  ===========================
figure                                          as extracted        with the fill tied to VSS
==============================================  ==================  ===========================
tile: setup at slow, hold at fast               +0.571, +0.056 ns   +0.433, +0.050 ns
top (tiles by their views): setup, hold         +0.386, +0.027 ns   +0.184, +0.030 ns
flat, func: setup at slow, hold at fast         +0.386, +0.027 ns   +0.184, +0.030 ns
flat, shift: setup at slow, hold at fast        +22.028, +0.027 ns  +21.589, +0.030 ns
clock insertion and skew, flat, slow            1.563 to 1.839 ns,  1.605 to 1.909 ns, 0.304 ns
                                                0.276 ns
power at the workload, slow: tile, instance     16.546, 79.067 mW   16.892, 79.202 mW
static drop, slow: tile, top                    0.094%, 0.117%      0.096%, 0.117% (scaled)
wire capacitance, slow: tile, top's own         61.10, 497.60 pF    70.37, 527.98 pF
==============================================  ==================  ===========================

Every sign-off timing check of both levels passes on the bound at every corner (the electrical limits
too), and so do the flat checks. The top's worst setup path moves from the descriptor table's read
(``u_desc_ram.u_macro`` to ``u_sequencer.desc_rdata[2]``) to a table write into ``u_coef_ram0``
(``u_apb.u_regs.tbl_wdata[10]`` to its data pin). The bound adds most to long nets beside large free
areas: up to 45 fF on one net at the top (``net2194``, 250 to 295 fF) and 25 fF in the tile, and in
relative terms up to 94% on short nets at the tile's sample outputs. The tile's clock nets gain up to 30%
despite their wider keep-out, since fill above and below them counts as well. Hold at fast gains, since
the clock arrives later everywhere at about the same rate.

Not run
-------

The bound was not applied to the tile's Liberty views, so the top's own sign-off timing with the bound
reads the tiles by their views as extracted; the flat timing reads both levels with the bound. The
fill's effect on the SRAMs' own access was not bounded, since their insides are the kit's and take no
fill. No measured extraction of floating fill was made.
