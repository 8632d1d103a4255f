arauca-wfg implementation plan
==============================

arauca-wfg is built as two levels. The sample tile ``wfg_tile`` is hardened once and placed four times
(``u_tile0`` to ``u_tile3``, west to east). The top ``arauca_wfg`` holds the sequencer, NCOs, envelope,
feeder, learner, APB bridge and seven SRAMs, and places the tiles as hard macros. The behaviour is in
:doc:`specification` and the ports in :doc:`interface`. This page derives the sizes, budgets and margins
of the implementation. Figures marked as measured come from the runs named beside them, listed in
``runs/``.

Pipeline and latency
--------------------

The latency L from a sample's start-time match to the ports is 11 + ceil(N / 2) cycles for N CORDIC
iterations. The requirements accept 13 to 18 iterations and limit L to 22 cycles. The tile has N = 18, the count
whose tile comes nearest the cell estimate (run synthesis-01), so L = 20 and 2 cycles are spare. The
pipeline is not stretched to use them, because the limit is on the block's response as seen by the
radar and the two spare cycles cover a later CORDIC or multiplier split.

Every multiply is split over two stages: the tile's four 16 x 16 products as a 16 x 8 high and low half
each, the envelope's 16 x 12 ramp product as two 16 x 6 halves, and the learner's 17 x 16 products
likewise. The NCO accumulators and the learner's 40-bit sums are single-cycle loops with no multiply.

Clocks, modes and budgets
-------------------------

========  =========  ================  ============  ===========
clock     period     setup margin      hold margin   domain
========  =========  ================  ============  ===========
clk_core  6.6667 ns  0.2182 ns (3.3%)  0.05 ns       core, tiles
clk_apb   20 ns      0.6 ns (3%)       0.05 ns       APB bridge
shift     40 ns      1.2 ns (3%)       0.05 ns       both clock ports in scan shift
========  =========  ================  ============  ===========

The specification's core clock is 137.5 MHz (7.2727 ns). From release 2.2 the block is closed and signed
off at a 150 MHz grade (6.6667 ns, 9.375 MS/s an element), which covers every longer period, since hold
does not depend on the period and every setup check and bound only gains from a longer one. The setup
margin stays the 0.2182 ns that the specification's limits give, 3% of 7.2727 ns. The release aims at
5% of the period in setup slack, 0.333 ns at the grade.

Both modes are timed at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C) with 5%
derates on cells and nets, early and late. The two clocks are asynchronous. Every path between them
crosses the request and acknowledge handshake, and each such path has a maximum delay of one
``clk_core`` period with no hold check, which keeps the held address and data stable for far longer than
the two synchronizer stages need. The bound follows the period, so it is 6.6667 ns at the grade.

Port budgets count from the mean clock arrival at the instance's registers. The top's budgets are the
requirements' (sync bus 2.6 ns each way, sample streams 3.3 ns, loopback 3.6 ns, APB 8 ns). Every tile port
is registered right at the tile's edge, so the tile needs only about 1 ns behind each port. Its
constraints give 55% of the period to the outside on every port, 3.67 ns at the grade, and 3.0 ns to the
tile. On the sample streams that leaves the top 0.37 ns for its output strip after the requirements'
3.3 ns (0.7 ns at 137.5 MHz). The functional mode's scan ports get half a period each way.

Clock tree
----------

The insertion limit of 4.6 ns at every flop is shared between the two levels. The tile's tree runs from its
clock pin at the centre of its north edge, and its flops, the spare flops among them, sit about 1.0 ns
behind the pin, with 0.054 ns of skew among the port registers at the slow corner (run wfg_tile-13). The
top's trunk reaches the four tile pins, the seven SRAMs and its own registers, and its own registers are
balanced to the tiles' flops, so the skew limit of 0.7 ns holds across the instance (1.564 to 1.960 ns,
0.395 ns of skew, run arauca_wfg-12). With the tile at 1.0 ns, the trunk to a tile pin may take up to
3.6 ns less the skew allowance. The leaf clusters of both levels are driven by ``sg13g2_buf_2``, which
spends about half the energy of the buf_4 that the tree builder picks. The SRAMs ask 0.26 to 0.37 ns of
hold on their inputs at the fast corner, so their clock pins hang two levels up the tree, about 0.15 ns
ahead of the registers there. Clock gates are ``sg13g2_slgcp_1`` behind ``wfg_clock_gate``, with the test
enable on ``scan_en``. The constraints set no transition limit on clock paths, so the clock-pin slew is held
by the sign-off command's limit of 150 ps at the typical corner and by Liberty's limits at every corner (78 ps
in the tile and 99 ps at the top, runs wfg_tile-13 and arauca_wfg-12).

Parasitics and repair
---------------------

Sign-off extracts the routed layout with the kit's OpenRCX rules, takes each via's resistance from the
technology LEF, and times the slow corner at the nominal capacitance times 1.12 and the fast corner at
0.88, by the Liberty tables alone. The layout stages read the same, so that repair spends cells only where
sign-off would see a miss:

* Every stage sets the vias to the LEF's resistance. The platform's wire values give each via a tenth of
  it (2 ohm for 20 ohm), and extraction reads them from the database.
* The layout tool's extraction reads more capacitance from the same rules than OpenRCX does, 4.9% more in
  the tile and 2.1% at the top. Each level's stages read copies of the rules divided by its own factor
  (``build/rcx``, made by ``scripts/rcx_corner_rules.py``).
* Estimates and setup repair read the slow corner's copy (1.12), hold repair the fast corner's (0.88),
  and the route and final stages extract with the nominal copy and time each corner at its own factor.
  The port budgets are measured again on each stage's wires before repair.
* The layout tool's timing aim has no crosstalk or fitted terms, which sign-off does not have either. Up to
  release 2.0 those terms read setup 0.92 ns worse than sign-off at the top and 0.11 ns worse in the tile.
* Hold repair pads only the ends that miss the margin of 0.05 ns. It used to pad ends that met it by a
  little more as well, about 300 sample outputs and SRAM pins at the top.

Runs wfg_tile-12 and arauca_wfg-11 give the figures before and after.

Tile floorplan
--------------

The tile's core is sized from its measured cell area. The floorplan script takes the synthesized cell
area, adds the growth of the scan flop swap, adds the 5.7% that the clock tree and repair bring in
release 2.1's flow, adds the spare cells (see Spare cells), which no repair grows, and divides by the
utilization target of 58%. At 18 iterations and the 150 MHz grade synthesis gives 153,319 um2 of cells, so the core is
560.64 x 559.44 um (148 rows) and the die 576.00 x 574.56 um. The routed tile holds 182,452 um2 of cells,
spares included, 58.2% of its rows (run wfg_tile-13). Release 2.1's tile, synthesized for 7.2727 ns, had
151,834 um2 and a die of 573.60 x 574.56 um. Up to release 2.0 the flow grew the cells by 10.3%,
for a core of 569.76 x 570.78 um. Its repair read timing about 0.1 ns worse than sign-off and paid for it
in cells, and at the same core the recovered layout fell to 55.4% (see Parasitics and repair). Global
placement aims at a density of 0.56, the cells' share of the core at placement with a small allowance, so
that they fill the core evenly. At 0.65 the placer left a hole about 100 um across west of the centre.

The feeder inputs ``fd_*`` and the reference taps ``ref_*`` enter on the north edge, west and east of the
clock pin at its centre, and the sample stream ``smp_*`` leaves on the south edge. Signals use Metal1 to
Metal4. The supply grid has Metal1 rails, vertical Metal4 straps 2 um wide every 70 um, and horizontal
Metal5 straps 5 um wide every 50 um, which are the tile's supply pins. Metal1 and Metal5 both run
horizontally on this kit, so the Metal4 straps are what joins the rails to the pins.

Top floorplan
-------------

The die is exactly 2.5 times as wide as it is tall. The height is the sum of the bands below, from south
to north, each rounded up to whole rows. The halos of the SRAM rows (40 um on the pin side and 20 um
elsewhere) count in the bands. The tile row's top edge and both SRAM rows' pin edges lie on edges of the
global router's gcells (7.2 um from the die's origin), so the band heights are rounded to those too.

================  ==========  ======================================================================
band              height      contents
================  ==========  ======================================================================
output strip      15.48 um    port buffers of the four sample streams, spare clusters
tiles             574.56 um   ``u_tile0`` to ``u_tile3`` with channels of 20.16 um (limit 25 um)
feeder band       100.80 um   the south row's 40 um halo and 58 um of rows: SRAM output registers,
                              the south row's arbiters, write formatting and read-back, the feeder
south SRAM row    118.78 um   ``u_coef_ram0``, ``u_steer_ram``, ``u_coef_ram1``, pins facing south
control band      154.82 um   both rows' halos and the sequencer, NCOs, envelope, sync registers, APB
                              bridge and learner
north SRAM row    118.78 um   ``u_desc_ram``, ``u_code_ram``, a 200 um pin corridor,
                              ``u_refdly_ram``, ``u_capture_ram``, pins facing south
north margin      9.20 um     up to the core's edge, which is 7.56 um inside the die
================  ==========  ======================================================================

The stack adds up to 1,099.98 um with the core margins, so the die is 2,749.95 x 1,099.98 um (runs
arauca_wfg-08 and arauca_wfg-09). The four tiles and their channels take 2,364 um of that width, centred,
with about 185 um of rows at each end. The tile's pin edge lies on a gcell edge, so the taller tile of
release 1.2 took the output strip from 15.12 um to 11.34 um and left the die as it was. Release 2.1's
tile is 11.34 um lower. A shorter die would be too narrow for the north row's west group, so the height
went to the feeder band, where the broadcast to the tiles runs, and to the output strip, whose height
follows the gcell grid. The die is unchanged (run arauca_wfg-11), and release 2.2's tile is 2.4 um wider, which the rows at
the ends give up. Release 1.0 had a 22.68 um output strip and kept the north row's 20 um halo above it,
for a die of 2,872.80 x 1,149.12 um. The strip holds only port buffers, and nothing is placed or reached
north of the north row, so both went. The control band is then as low as the north row allows, since its
west group and half the corridor need 1,369 um from the die's centre. Its logic fills about three quarters
of its rows, and the top closes with about 1 ns of setup slack (run arauca_wfg-08).

The feeder band has 58 um of rows (50 um up to release 2.0) rather than the first estimate's 30 um, because the broadcast to the
tiles runs east-west in it and overflowed Metal3 by 700 tracks in a global route at 30 um. The gaps of the
south row are 120 um wide and covered by soft blockages, since the about 400 nets between the control band
and the feeder band overflowed an 80 um gap (run arauca_wfg-03). The top's Metal5 row straps are 2 um wide,
and the global route keeps 5% of Metal4 and Metal5 and 20% of Metal3 in reserve (runs arauca_wfg-07 and
arauca_wfg-08).

Nets from the control band that cross the south row in its east gap turn west under ``u_steer_ram``'s last
data pins, where the feeder band's Metal3 is already near its reserve. In release 2.1 the cells at that
corner filled 62% of their rows after the tree, against 57% under the rest of the pin edge, and the six
gcell edges that the global route left one track over lay within 120 um of the east halo. A partial
blockage 128 um wide at 50% over the feeder band there screens the corner in global placement and goes
before the first legalization, which would read it as a full blockage. It cleared the six edges on
release 2.1's own placement and leaves the 150 MHz top with none (run arauca_wfg-12). Edges of one track
still come and go with the placement elsewhere in the band.

The sync bus enters on the west edge and leaves on the east edge at identical offsets on the same layer, at
the height of the control band. Its pass-through registers are held in a region at the die's centre, so
both halves of the path are about half the die wide. Each sample stream leaves on the south edge below its
own tile. The clocks, resets, APB, loopback, scan and strap pins stand on the north edge over the corridor,
the loopback and test pins east of the clock.

The top routes signals on Metal1 to Metal5 and TopMetal1 and leaves TopMetal2 to the chip. Its grid has
Metal1 rails and Metal4 straps over its own rows, Metal5 straps over the rows and across each SRAM's
upright Metal4 supply pins, and vertical TopMetal1 straps 6 um wide every 100 um over the whole die, which
cross the tiles' Metal5 pins. The chip feeds the TopMetal1 straps from TopMetal2 straps, as the
integration notes assume them. The TopMetal1 straps are the top's supply pins. The static IR-drop limit of
3% per rail is split into 1.5% for the tile and 1.5% for the top, since their drops add.

Memory test
-----------

The memory test controller sits in the control band and the collars at their macros' pins: the north
row's four in the control band under it, the south row's three in the feeder band above the tiles. The
controller's broadcast is flop to flop, since each collar registers it before driving its macro's BIST
pins, so the 1,100 um to the farthest macro cost no cycle. The collar compares the registers at the
macro's read data pins one cycle after they load, never ``A_DOUT`` itself, whose 5.2 ns access leaves no
room. In the routed top of release 3.0 the test holds 1,753 cells and 32,197 um2 (1.5% of the top's placed
area), 275 of them registers and 8 clock gates, counted by ``scripts/breakdown.py --unit`` (run
arauca_wfg-13). Its clocks are gated while no test runs, so at the workload it draws 0.07 mW.

``A_BIST_EN`` has no timing arc in the SRAM Liberty. The constraints bound it by one core period and
0 ns, and the timer then times the seven pins as internal path endpoints (it warns that they are not
valid endpoints, STA-1551, and times them all the same): +2.14 ns and +2.18 ns of slack at the slow
corner. The quiet cycles around each change, which the bench asserts at every macro, stand in for the
setup and hold checks that the macro does not state. ``A_BIST_CLK`` is on the ``A_CLK`` net. The tree
step hangs both pins two levels up together, and ``make check-clock-pins`` holds them on one net with
arrivals within 2 ps after the tree and on the routed top (both within 0.2 ps, run arauca_wfg-13).

The memory test added about 8% to the top's cells at scan size. The bands had held release 2.2's logic
at 54% (feeder band) and 65% (control band) of their rows after the tree, and the placer then moved all
260 NCO registers into the feeder band. A placement region in the control band's west part keeps them
where release 2.2 had most of them, and leaves the route after the tree one gcell edge one track over
its reserve, at the north mouth of the south row's west gap (run arauca_wfg-13, which lists the other
attempts). Release 3.2's placement leaves two such edges in the same column (run arauca_wfg-15).

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location after global placement. Each
tile has two chains (556 and 557 flops). At the top, chains 0 to 7 each carry one tile chain and an eighth
of the top's ``clk_core`` flops, and chain 8 carries the 94 ``clk_apb`` flops, so the longest chain has 997
flops. No chain ends on the first stage of a synchronizer, nor on a flop without reset, whose scan output
would stay unknown after reset.

The tester runs the whole scan test at 25 MHz. It holds ``scan_en`` high for the shift cycles and drives it
low for each capture cycle, and it changes ``scan_en``, like every other input, within the shift mode's
10 ns input budget after a clock edge. The enable then has the rest of the 40 ns period, less the 1.2 ns
setup margin, to settle at every scan flop, tile pin and clock gate before the next edge, which may be a
capture edge. Shift mode therefore leaves ``scan_en`` free, so that sign-off times its network to this
protocol together with the shift paths and the capture paths at the shift clock, and functional mode holds
it low. The layout stages time the functional and shift paths at the core clock and leave the enable's own
setup out (``shift_settled_inputs`` in the settings), since a network built for the core period would be far faster
than the protocol needs. The timing views keep its arcs.

Reset and scan-enable trees
---------------------------

The top's reset domains and its scan enable each get a balanced buffer tree before repair
(``flow/planned_trees.tcl``). The loads are split by halving along the longer side into groups of at most
eight, the kit's fanout limit, that span 100 um at most, as the clock tree's leaf clusters do. Each group's
buffer stands on the row nearest its centre, and the levels repeat up to the root, so every load sits
behind the same number of buffers. The core reset tree hangs from the synchronizer's scan bypass mux and
takes the tiles' branch buffer as one of its loads, the APB reset tree likewise, and the scan-enable tree
hangs from the port's input buffer. The trees are kept under dont_touch, since repair would otherwise
rebuild them as chains, and their cells are sized for the limits in the settings.

================  =======  ======  =======  ===================================
tree              loads    depth   buffers  cells
================  =======  ======  =======  ===================================
core reset        2,851    4       463      ``sg13g2_buf_4`` leaves, ``sg13g2_buf_16`` above
APB reset         92       3       15       ``sg13g2_buf_4`` leaves, ``sg13g2_buf_16`` above
scan enable       3,362    4       531      ``sg13g2_buf_2`` leaves, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` above
================  =======  ======  =======  ===================================

The fanout limit alone forces 409, 15 and 482 buffers and four, three and four levels. The rest are leaves
that the 100 um span splits. The tile's own reset and scan-enable nets stay with repair.

Spare cells
-----------

Both levels carry spare cells, so that a fault found late can be mended in the metal layers alone. They
stand in clusters of one mix, which covers the usual fixes:

=====================  =====  ================================================================
cell                   count  use
=====================  =====  ================================================================
``sg13g2_inv_2``       2      inversions, small repeaters
``sg13g2_buf_2``       2      repeaters, delay on a hold path
``sg13g2_nand2_1``     2      gating, added terms
``sg13g2_nor2_1``      2      gating, added terms
``sg13g2_a21o_1``      1      AND-OR, a qualified term on an existing condition
``sg13g2_o21ai_1``     1      OR-AND with inverted output, the kit's only OR-AND
``sg13g2_mux2_1``      1      a select or a bypass
``sg13g2_xor2_1``      1      a polarity or a compare
``sg13g2_sdfrbp_1``    1      a scan flop with reset, for an added register or pipeline stage
``sg13g2_tielo``       1      ties every input low
``sg13g2_tiehi``       1      ties the flop's reset high
=====================  =====  ================================================================

A cluster is 15 cells and 199.6 um2, in three rows 26.4 um wide. Its cells are named ``spare_NN_KIND``
(``spare_07_nand21`` is the second NAND of cluster 7), and its tie nets ``spare_NN_low`` and
``spare_NN_high``. Every output is left open. The flop's data, scan data and scan enable are tied low and
its reset high, so it loads 0 at every edge.

The clusters are placed and fixed on a grid before global placement, and the logic is placed around them.
The gates, the tie cells and the tie nets are marked dont_touch, so repair, resizing and buffer removal
leave them alone, and scan stitching skips them by name. The spare flops are clocked by ``clk_core``.
The tree builder then balances them with the logic, and a fix that takes one in needs no change to the
clock tree. They are not marked dont_touch, because the tree builder stops on a dont_touch sink, and no
repair reaches them since nothing reads them. A fix in the ``clk_apb`` domain must move a spare flop's
clock pin to a ``clk_apb`` net.

The amount follows each level's logic, about 1.5% of the cell area, doubled where a fix is
likeliest, and it sets the grid's pitch:

=========  ==================  ====================================  ===========  ================
level      cells at scan size  clusters                              spare area   share
=========  ==================  ====================================  ===========  ================
tile       167,989 um2         16, a 4 x 4 grid (142 x 143 um)       3,193 um2    1.9%, 1.7% routed
top        319,033 um2         36: 16 in the control band, 5 round   7,185 um2    2.3%, 2.0% routed
                               the north SRAM row, 8 in the feeder
                               band, 7 in the output strip
=========  ==================  ====================================  ===========  ================

At the top the grid's pitch is about 340 x 155 um, halved in x above the south SRAM row, where the
sequencer, the learner, the registers and the APB bridge stand. A grid point whose cluster would cover a
macro, a halo or a blockage moves to the nearest free place within half a pitch, or is dropped. The
output strip holds only port buffers and gets its own row of two-row clusters below the tiles.

``make check-spares`` holds both routed levels to this: the planned count, one mix a cluster, every input
tied within its cluster, every output open, and the largest distance from a logic cell to the nearest
spare of each kind, centre to centre along x and y. The clock tree's own buffers are left out, since no
fix takes a spare into the tree.

=========  ===================================  =======
level      largest distance, over the kinds     bound
=========  ===================================  =======
tile       140 to 146 um                        160 um
top        216 to 224 um                        240 um
=========  ===================================  =======

Metal-only fixes
----------------

A fault that is found after a level is released is mended on the released layout, in the metal layers
alone, with the spare cells above. The RTL and the flow scripts stay frozen, so ``make`` still rebuilds the
released database from them. The ECO round (``flow/eco.tcl``) reads ``build/LEVEL/final.odb``, applies the
edit list ``eco/LEVEL.edits``, takes the wires off every net that an edit touched, updates the global route
incrementally and runs the detailed router. No cell is added, moved or resized, and the filler cells
stay. The round writes ``eco.odb``, ``.def``, ``.v`` and ``.gds`` beside the release's files, and the density
fill stage then fills the round's GDS again from its own wires (``eco_filled.gds``, see Fill).

The edit list holds one edit a line, with names as the routed DEF gives them:

============================== ===================================================================
edit                           effect
============================== ===================================================================
``net NAME``                   a new signal net, with no pins yet
``connect INSTANCE PIN NET``   the pin moves onto NET, off the net that it was on
``disconnect INSTANCE PIN``    the pin is left open
============================== ===================================================================

A spare input comes off its tie net by a ``connect`` to its new net. For example, a NAND of cluster 3 is
put in front of a register's D input like this (the net and register names are made up):

.. code-block:: text

   net fix_d
   connect spare_03_nand20 A u_ctrl.enable
   connect spare_03_nand20 B u_ctrl.armed_n
   connect spare_03_nand20 Y fix_d
   connect u_ctrl.state_reg\[2\]$_DFF_PN0_ D fix_d

The spares and their tie nets are dont_touch, so the round lifts the flag for each edit and sets it again
afterwards. The router is told to cure antenna faults with metal alone, since its own cure adds cells. A
round touching three nets of the tile rerouted them in under a second (run eco-01).

The rounds are built and signed off with these targets:

.. code-block:: text

   make wfg_tile-eco           # the tile's round, and its views in build/wfg_tile/eco_views
   make arauca_wfg-eco         # the top's round, on the released tiles
   make eco-signoff            # signoff/arauca_wfg_eco.toml, and signoff/wfg_tile_eco.toml once the
                               # tile's list has edits

The top's round reads the released tiles (their views and GDS), and its sign-off rests on the tile's
release sign-off run. Each ECO configuration includes the locked limits of its level. Its ``[frozen]``
table compares the round's DEF with the release's and holds the ports, the base layers (cells and fill
in their places), the clock tree, the pin shapes and order, and the outline, and its goals allow no cell
added, moved or removed. The figure ``nets_rerouted`` gives the number of nets that the router laid anew.
While an edit list is empty, the round's DEF equals the release's byte for byte, and the sign-off command
stops with "frozen.start is the final layout itself" instead of comparing them. So a level with an empty
list gets no ECO sign-off, and ``make eco-unchanged`` holds its round's DEF, netlist and GDS, the filled GDS
too, to the release's, byte for byte, instead.

A functional fix also changes the RTL, and often the testbench. Since ``rtl/`` must go on rebuilding the
release, that change comes as a patch that make applies to a copy of ``rtl/``, and the ECO configuration
names the copy's synthesis and design description, so that the equivalence and RTL checks hold the
round's netlist to the new function and the bench, coverage and mutants run on it. No tool derives a
functional edit list: the gates that change are found by tracing the changed registers' cones in the
released netlist. Release 1.3 was such an ECO (run eco-02). Its patch (``eco/arauca_wfg.patch``), the
rules that applied it (``make eco-rtl``, ``make arauca_wfg_eco-synth``), its edit list and the script
that derived the list from the release (``eco/derive_edits.py``, checked by ``make check-eco-edits``) are
kept at the release 1.3 commit, 6fa7c83, and serve as the pattern for the next one. Release 2.0 took the
fix into ``rtl/`` itself and laid the top out again, so both edit lists are empty again.

Fill
----

Each level carries its own density fill, drawn into a copy of its GDS by a stage after the final one
(``flow/density_fill.py``, ``build/LEVEL/final_filled.gds``), and the kit's density rules hold at both
levels. The fill never enters the layout database, so the stages before it and their timing are those
of the unfilled layout, and the GDS that sign-off, the ECO round and the hand-off read is the filled one.

=========  ==================================================================================
level      layers it fills
=========  ==================================================================================
tile       Activ, GatPoly, Metal1 to Metal4 over the whole tile, and Metal5 between its straps
           in the box (10, 10) to (566, 420) um, which its abstract obstructs
top        Activ, GatPoly and Metal1 to Metal5 outside the tiles and SRAMs, and TopMetal1 over
           the whole die, tiles and SRAMs included
chip       TopMetal2 over the instance, which the block leaves empty
=========  ==================================================================================

The top routes Metal5 over the tiles north of about 430 um from their bottom edge, where the control
band's nets cross them, and in the last 8 um of ``u_tile3``'s east edge. The tile therefore fills
Metal5 only below 420 um and 10 um inside its other edges. The abstract's new Metal5 obstruction changed
the global router's capacity over the tiles, so the top was placed and routed again with it at release
3.1 (run arauca_wfg-14).

Spacings, widths and pattern sizes come from the kit's tables of fill rules, and the smallest metal
piece (1.0 um) and space between pieces (0.42 um) from its full deck, which checks them.

================  =======================================================================================
keep-out          reason
================  =======================================================================================
0.42 um from      MFil.c, the kit's fill-to-metal space, on Metal1 to Metal5
every shape
0.5 um from       coupling to fill adds capacitance to every wire beside it. At 0.6 um the tile's
signal wires      Metal2 reached only 34.8% against the 35% minimum, so 0.5 um is what the density
                  leaves
1.0 um from       clock nets, because fill beside them changes the arrival of the balanced tree,
clock nets and    and the nets at the SRAMs' pins, because the top's worst setup paths are SRAM
SRAM pin nets     reads into the pin registers and its SRAM inputs carry the hold buffers
3.0 um from       TM1Fil.c, on TopMetal1, straps and signal wires alike
TopMetal1
die edge          the layer's whole fill-to-drawn rule (1.1 um for Activ and GatPoly, 0.42 um for
                  Metal1 to Metal5, 3.0 um for TopMetal1), so that the shapes of an abutted
                  neighbour at its own edge stay clear
blocks            no fill inside a tile's or an SRAM's outline at the top, but for TopMetal1
================  =======================================================================================

Metal fill is a grid of 4.4 um squares, spaced 0.5 um on Metal1 to Metal3 (and Metal5 at the top),
1.0 um on Metal4, to keep its global density under the 60% maximum, and 2.0 um on the tile's Metal5,
whose 5 um straps already cover 19% of the tile. Each square is cut to the free area, and a piece
narrower than 1.05 um, or one that breaks the smallest width or space anywhere, is dropped. Activ is
filled with the kit's 3.4 um squares on a 5 um pitch, GatPoly with its 5 x 1.4 um bars 1.1 um from any
Activ, and TopMetal1 with its 5 x 10 um boxes 3.05 um apart. Boxes go on a pattern of their own in each
free area, so a box that ends up under the rule's space to a box of the next area (0.42 um for Activ,
0.8 um for GatPoly, 3 um for TopMetal1) is taken out again. The kit's own fill scripts were run first and
could not meet the density rules: on the tile their Metal fill, whose square sizes and spacing their
batch mode cannot change, left Metal1 to Metal4 at 27.6%, 10.5%, 12.1% and 19.9%. On the top they took 35
minutes and 9 GB and left the same layers at 30.7%, 19.5%, 22.2% and 25.0% (run fill-01).
