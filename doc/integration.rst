Integration notes
=================

These notes are for the chip team that places four arauca-wfg instances on the exciter die. The ports,
registers and behaviour are in :doc:`interface` and :doc:`specification`, and the floorplan and clocking
in :doc:`plan`.

Placement and abutment
----------------------

The four instances sit in a row, instance 0 to the west, and abut. ``sync_out_*`` of instance p drives
``sync_in_*`` of instance p + 1 directly. Both buses leave and enter at the same y offsets and on the same
layer, so the pins meet without routing. Each instance's ``pos_strap`` is tied to its position, 0 to 3.
The strap must not change while ``rst_core_n`` is high.

The sync bus is registered twice inside each instance and has no reset, so it passes through an instance
that is held in reset. Across four instances the bus takes 8 cycles, which the strap delay absorbs.

Timing between neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's tree balances the instances at their registers. It must bring each instance's ``clk_core`` pin
its edge ahead of a common target by that instance's insertion delay, which the Liberty view states as the
latency of its earliest and latest register (we take the mean of the two). Between neighbours the tree may
then leave a skew of at most 0.5 ns either way. That allowance is ours to set, since the requirements bound
only the skew inside an instance (0.7 ns). We keep it below that figure and check that the pair still meets
hold with it at the fast corner.

``make check-abutment`` times two instances side by side, west to east, from the LEF abstract and the
Liberty view alone. Every ``sync_out_*`` pin of the western instance must meet the ``sync_in_*`` pin of the
same name on the eastern one, on the same layer at the same height, or the check fails. The gap between the
facing pin ends is the only wire, and it is timed from the technology LEF's sheet resistance and capacitance.
The pins of the present abstract touch, so there is no wire. The clocks arrive as described above, the
eastern one up to 0.5 ns early for setup and late for hold. The period, uncertainty, 5% derates and the
``sg13g2_buf_8`` clock driver are those the instance was closed with. The check also fails where an eastern
sync input has no setup or hold check, or where a slack is negative.

With the views of run arauca_wfg-06 all 53 bits meet at every corner. The worst setup path runs from
``sync_out_time[0]`` to ``sync_in_time[0]`` and the worst hold path from ``sync_out_time[18]`` to
``sync_in_time[18]`` at every corner. Skew moves both slacks one for one, so the skew limit is the
allowance plus the smaller slack:

=======  ================  ===============  ==========
corner   setup slack (ns)  hold slack (ns)  skew limit
=======  ================  ===============  ==========
slow     1.841             1.376            1.876 ns
typical  3.613             0.683            1.183 ns
fast     4.638             0.277            0.777 ns
=======  ================  ===============  ==========

The margin left at the 0.5 ns allowance is therefore 0.277 ns, in hold at the fast corner. Those views were
written from the flow's nominal extraction scaled to each corner, so the figures will move a little when the
views are written from the sign-off run's parasitics. ``make broken-abutment`` moves ``sync_in_time[5]`` of
the eastern instance up by one Metal3 track, and then times the pair 50 ps beyond the fast corner's skew
limit. The check fails on both.

Clock and reset
---------------

``clk_core`` and ``clk_apb`` enter at the centre of the north edge. The insertion delay from
``clk_core`` to every flop of the instance, tiles included, is at most 4.6 ns at the slow corner and the
skew at most 0.7 ns, so the chip's tree can balance the four instances against each other with its own
buffers. The instance's Liberty view states the clock pin's latency.

All four instances must share one ``rst_core_n``. The master must send no sync command in the 6 cycles
before ``rst_core_n`` rises (see the specification, section Commands). Each reset must be held low for at
least 120 ns.

Power
-----

The instance's supply pins are vertical TopMetal1 straps 6 um wide across the whole die, each net every
100 um and the two nets alternating 50 um apart. Nothing of the instance is drawn on TopMetal2. The chip
must feed the pins from horizontal TopMetal2 straps across the whole width of the die, with a TopVia2 array
at every crossing over a TopMetal1 strap of the same net:

==================  ========================================================
TopMetal2 straps    as assumed by the analysis below
==================  ========================================================
width               10 um
pitch               100 um for each net, VSS and VDD alternating 50 um apart
first strap         VSS, centred 25 um above the die's southern edge
==================  ========================================================

Straps wider than 5 um that run side by side for over 50 um must be 5 um apart (the kit's rule TM2.bR).
These are 40 um apart. A VDD strap carries about 7 mA (74 mA shared by 11 straps), well below TopMetal2's
current limit of 16 mA per um of width.

The static drop of each level is computed with ideal supplies at its feed points alone. The specification's
3% per rail is split into 1.5% for each level, since the drops add. The top is fed at the crossings of the
straps above over its TopMetal1 pins, 316 for VDD and 350 for VSS. A tile is fed at the crossings of the
top's TopMetal1 straps over its Metal5 pins, where the top's grid places its TopVia1 arrays. These differ
between tile positions, so the tile is analysed at ``u_tile0``, which shares the fewest with ``u_tile1``
(66 for VDD and 60 for VSS, against 72 for VSS at ``u_tile2`` and ``u_tile3``). Its VSS feeds begin 104 um
inside its western edge. ``make power-sources`` writes both lists of points from the top's routed DEF into
files that the sign-off configurations include.

Both levels were analysed by ``signoff run --only power,ir`` on their signed-off layouts, with the functional
workload at the typical corner (89.2 mW at the top, each tile counted at the 18.4 mW of its own run):

=====  ================  ================  ==================
level  VDD               VSS               run folder
=====  ================  ================  ==================
top    0.101% (1.21 mV)  0.065% (0.78 mV)  build/h_ir/top
tile   0.079% (0.95 mV)  0.091% (1.10 mV)  build/h_ir/tile
=====  ================  ================  ==================

Both levels are within their 1.5%. Fed over all of their pins, the same layouts gave 0.101% and 0.064% at
the top and 0.074% and 0.086% in a tile (the levels' sign-off runs), so the worst drop lies in the grid
below the pins, near the busiest cells (a clock buffer at the top, flops in the tile), and not in the feed.
The top run shows at most 0.8 mV at the tiles' pins, so the drops of the two levels add to about 0.15% at
a tile's cells. With the TopMetal2 straps every 400 um for each net instead (build/h_ir/top_sparse), the
top gave 0.104% and 0.079%. The drop in the chip's own TopMetal2 grid and pads is not included, and
neither the slow corner nor dynamic drop was analysed.

Constraints assumed at the ports
--------------------------------

The instance was closed against these outside conditions. They are in the constraint files as variables
at the top of each file.

================================  =======================================================
ports                             outside
================================  =======================================================
clk_core, clk_apb                 driven by ``sg13g2_buf_8``
sync_in_*                         driven by ``sg13g2_buf_4`` (the neighbour's port buffer)
sync_out_*                        5 fF (the neighbour's pin and input buffer)
smpN_*                            10 fF (serializer input)
lb_*, apb_* inputs, resets,       driven by ``sg13g2_buf_4``
pos_strap, scan inputs
apb_* outputs, scan_out           10 fF
================================  =======================================================

Budgets are those of the interface page: 2.6 ns each way on the sync bus, 3.3 ns on the sample streams,
3.6 ns on the loopback input and 8 ns on the APB ports, counted from the mean clock arrival at the
instance's registers, with a hold delay of 0 on every port.

Loopback path
-------------

The learner's update uses the conjugate reference and leaves out the loopback path's gain. It therefore
converges only while that path's phase lies within 90 degrees of zero. The loopback receiver's phase must be
calibrated to that before learning, and the envelope level must leave room for the inverse of the path's
gain (specification, section Update).

Hand-off views
--------------

``make handoff`` builds the files below in ``build/handoff/`` and then checks them. The parasitics are
those of each level's whole sign-off run, which is run again first where it did not read the present
layout. The tiles are handed off as netlist, parasitics and Liberty, because the instance's netlist places
them as ``wfg_tile`` cells. Each folder also holds a ``SHA256SUMS`` of its files.

======================================  ===================================================================
file                                    content
======================================  ===================================================================
arauca_wfg/arauca_wfg.gds               layout of the instance, with the tiles, SRAMs and cells drawn in
arauca_wfg/arauca_wfg.lef               LEF abstract (pins on Metal4 north and south and Metal3 east and
                                        west, obstructions on Metal1 to TopMetal1, supplies on TopMetal1)
arauca_wfg/arauca_wfg_slow.lib          Liberty timing model at 1.08 V and 125 C, likewise ``_typ`` and
                                        ``_fast``
arauca_wfg/arauca_wfg.v                 netlist of the routed instance
arauca_wfg/arauca_wfg_slow.spef         its parasitics with maximum RC, likewise ``_typ`` (nominal) and
                                        ``_fast`` (minimum RC)
arauca_wfg/arauca_wfg_func.sdc          constraints in functional mode, likewise ``_shift`` for scan shift
wfg_tile/wfg_tile.v                     netlist of the routed tile
wfg_tile/wfg_tile_slow.spef             its parasitics, likewise ``_typ`` and ``_fast``
wfg_tile/wfg_tile_slow.lib              its Liberty timing model, likewise ``_typ`` and ``_fast``
======================================  ===================================================================

The SDC files are plain SDC, with every variable of the project's constraints resolved to a number, so
they need none of the project's scripts. Each port budget counts from a reference pin, the register nearest
its clock's mean arrival at all three corners. The header of each file gives that mean and the reference
pin's own arrival at each corner (for ``clk_core`` 1.720, 1.092 and 0.731 ns at slow, typical and fast).
The reasons for the exceptions are given in the project's constraints.

``make check-handoff`` holds the views to the floorplan. The abstract must give every pin on the edge and
layer that the floorplan plans for it, with clocks of USE CLOCK, obstruct Metal1 to TopMetal1, carry the
supplies on TopMetal1 alone and hold nothing on TopMetal2. Every tile, SRAM and cell placed in the GDS must
match its own GDS layer for layer. Each Liberty view must have the abstract's pins, supplies and area, an
insertion delay on each clock and an arc on every port that some mode times (inputs that the netlist reads
nowhere aside). Each SDC must be read back by ``sta`` on the hand-off netlist, Liberty and parasitics
without a warning. ``make broken-handoff`` plants one fault of each kind in copies of the views, and the
check names them all.

On run arauca_wfg-06 the check fails on two faults of the views. The abstract gives ``clk_core`` and
``clk_apb`` as USE SIGNAL, and each Liberty view gives the area of the placed cells (2,796,073 um2) in place
of the die's 3,301,192 um2. The unread inputs ``apb_addr[1:0]`` and ``apb_enable`` have no arcs, as
expected. The GDS matches its sources, but the merge repeats each shape of a cell that several source files
draw (the kit's cells, which the tile's GDS holds as well, and subcells that the three SRAM files share).
This does not change the geometry. Both SDC files read back without a warning, and on the netlist and
parasitics they give the sign-off run's slack (1.017 ns of setup at slow and 0.108 ns of hold at fast in
functional mode).
