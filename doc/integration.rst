Integration notes
=================

These notes are for the chip team that places four arauca-wfg instances on the exciter die. The ports,
registers and behaviour are in :doc:`interface` and :doc:`specification`, and the floorplan and clocking
in :doc:`plan`. The instance handed off is release 3.2, signed off at the 150 MHz grade (see Clocks).
Figures come from run arauca_wfg-15 (its layout and sign-off, recorded in ``runs/``), and the tile's own
from run wfg_tile-13, unless another run is named. The outline, the pins and the tile are those of
release 3.1. Sign-off gives setup at slow +0.354 ns and hold at fast +0.030 ns, and the instance draws
79.41 mW at 150 MHz (see Power).

Outline and pins
----------------

The instance is 2,749.95 x 1,099.98 um (2.5:1, long side east-west). Its origin is the south-west corner.
The outline and every pin offset changed at release 1.1, when the tiles were sized to 58% utilization and
the bands above them were lowered: a floorplan made for release 1.0 must be redone. Release 1.2 keeps the
outline and the pins of the north, east and west edges, and moves the sample streams with its wider tiles.
Every later release keeps each stream above its tile in the same way. Against release 2.1, release 2.2
moves ``smp0_*`` 4.8 um west, ``smp1_*`` 2.4 um west and ``smp3_*`` 2.4 um east, and leaves ``smp2_*``
where it was. Every signal pin is a 0.2 x 1.0 um rectangle on the die's edge: Metal4 on the north and
south edges, Metal3 on the east and west edges. Offsets below are pin centres, along x from the west edge
or along y from the south edge, and the pins of a bus stand in order from bit 0 at the lower offset.

=================================  =====  =======  ===============================================
pins                               edge   layer    offsets (um)
=================================  =====  =======  ===============================================
rst_apb_n, clk_apb                 north  Metal4   1,277.28, 1,278.24
apb_addr[15:0]                     north  Metal4   1,279.20 to 1,295.52
apb_sel, apb_enable, apb_write     north  Metal4   1,296.96 to 1,298.88
apb_wdata[31:0]                    north  Metal4   1,300.32 to 1,333.92
apb_rdata[31:0]                    north  Metal4   1,335.36 to 1,369.44
apb_ready, apb_slverr, rst_core_n  north  Metal4   1,370.40 to 1,372.32
clk_core                           north  Metal4   1,375.20
lb_valid, lb_i[15:0], lb_q[15:0]   north  Metal4   1,378.08 to 1,434.24
pos_strap[1:0]                     north  Metal4   1,436.16, 1,438.08
scan_en, scan_mode                 north  Metal4   1,439.52, 1,441.44
scan_in[8:0], scan_out[8:0]        north  Metal4   1,443.36 to 1,473.12
smpN_valid, smpN_tag[3:0],         south  Metal4   216.96 to 741.12 for N = 0, and 596.16 um
smpN_i[15:0], smpN_q[15:0]                         further east for each next N (above tile N)
sync_in_strobe, sync_in_cmd[3:0],  west   Metal3   838.32 to 931.14
sync_in_time[47:0]
sync_out_* (same bits)             east   Metal3   the same offsets as sync_in_*
=================================  =====  =======  ===============================================

The LEF abstract gives every pin exactly. The supply pins are vertical TopMetal1 straps (see Power), and the
abstract obstructs Metal1 to TopMetal1 over the whole die and holds nothing on TopMetal2.

Abutment
--------

The four instances sit in a row, instance 0 to the west, with no gap. ``sync_out_*`` of instance p meets
``sync_in_*`` of instance p + 1 pin on pin, so the bus needs no routing. Each instance's ``pos_strap`` is
tied to its position, 0 to 3, and must not change while ``rst_core_n`` is high. The sync bus is registered
twice inside each instance and has no reset, so it passes through an instance that is held in reset.
Across four instances the bus takes 8 cycles, which the strap delay absorbs.

``make check-abutment`` times two instances side by side from the LEF abstract and the Liberty view alone.
Every ``sync_out_*`` pin of the western instance must meet the ``sync_in_*`` pin of the same name on the
eastern one, on the same layer at the same height, or the check fails. The gap between the facing pin ends
is the only wire and is timed from the technology LEF. The clocks arrive as described under Clocks below,
with the eastern one up to 0.5 ns early for setup and late for hold. The period (6.6667 ns), uncertainty,
5% derates and the ``sg13g2_buf_8`` clock driver are those the instance was closed with. Skew moves both
slacks one for one, so the skew that a pair tolerates is the allowance plus the smaller slack:

=======  ================  ===============  =============================
corner   setup slack (ns)  hold slack (ns)  skew between neighbours, limit
=======  ================  ===============  =============================
slow     0.430             2.376            0.930 ns
typical  2.730             1.145            1.645 ns
fast     4.031             0.498            0.998 ns
=======  ================  ===============  =============================

All 53 bits meet at every corner. The worst setup path is ``sync_out_time[43]`` to ``sync_in_time[43]``
at every corner, and the worst hold path ``sync_out_cmd[3]`` to ``sync_in_cmd[3]`` at slow and typical
and ``sync_out_time[36]`` to ``sync_in_time[36]`` at fast. The margin left at the 0.5 ns allowance is
0.430 ns, in setup at the slow corner. At a longer period the setup slacks only grow.
``make broken-abutment`` moves ``sync_in_time[5]`` of the eastern instance up by one Metal3 track, and
then times the pair 50 ps beyond the fast corner's skew limit. The check fails on both.

Clocks
------

``clk_core`` and ``clk_apb`` (50 MHz, asynchronous to ``clk_core``) enter on the north edge. The
specification's core clock is 137.5 MHz, and the instance is signed off for ``clk_core`` from 137.5 MHz to
150 MHz, so the chip may run any period from 7.2727 ns down to 6.6667 ns. Sign-off times the 6.6667 ns
period, which covers the longer ones, because hold does not depend on the period and every setup check and
the crossing bound only gain from a longer one.

The chip's tree must bring each instance's clock pin its edge ahead of the common target by the
instance's insertion delay, and may leave at most 0.5 ns of skew between neighbours. The insertion delay
is the mean of the earliest and latest register's latency that the Liberty view gives for a 0.1 ns input
slew:

==========  =========  ==========  =========
clock       slow       typical     fast
==========  =========  ==========  =========
clk_core    1.579 ns   0.975 ns    0.634 ns
==========  =========  ==========  =========

Inside the instance, flat through the tiles at the slow corner, the 8,067 ``clk_core`` registers (the
100 spare flops among them) see 1.630 to 2.056 ns, a skew of 0.426 ns, against the specification's
4.6 ns and 0.7 ns. The seven SRAMs' clock pins see 1.217 to 1.701 ns. ``clk_apb`` reaches its 94
registers through a tree of its own and crosses into ``clk_core`` only through synchronizers, so it needs
no balancing against ``clk_core``.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low, asserted asynchronously and released inside the instance
through two-stage synchronizers. Each reset must be held low for at least 120 ns. All four instances must
share one ``rst_core_n``, so that their sequencers leave reset in the same cycle or one apart, which the
strap delay covers. The master sends no sync command in the 6 cycles before ``rst_core_n`` rises. A
command whose word stands at instance 0's port in the cycle in which ``rst_core_n`` rises, or later, is
acted on by every instance. After ``rst_core_n`` rises, an APB access that starts within 4 ``clk_apb``
cycles may end with ``apb_slverr``, and later accesses complete normally. After ``rst_apb_n`` rises, an
access may start in the first cycle. The specification, section Resets, gives what each reset clears.

In scan test ``scan_mode`` is high, the synchronizers are bypassed, and the reset ports drive the reset
trees directly. The tester holds both resets steady while it shifts.

Power
-----

The instance's supply pins are vertical TopMetal1 straps 6 um wide across the whole die, each net every
100 um and the two nets alternating 50 um apart. Nothing of the instance is drawn on TopMetal2, so the
chip has all of TopMetal2 over it. The chip must feed the pins from horizontal TopMetal2 straps across the
whole width of the die, with a TopVia2 array at every crossing over a TopMetal1 strap of the same net. The
static drop below assumes these straps:

==================  ========================================================
TopMetal2 straps    as assumed by the analysis
==================  ========================================================
width               10 um
pitch               100 um for each net, VSS and VDD alternating 50 um apart
first strap         VSS, centred 25 um above the die's southern edge
==================  ========================================================

TopMetal2 lines wider than 5 um that run side by side for over 50 um must be 5 um apart (the kit's rule
TM2.bR), in the chip's straps and rings over the instance too. These straps are 40 um apart. A VDD strap
carries about 7 mA, well below TopMetal2's current limit of 16 mA per um of width.

The static drop of each level is computed with ideal supplies at its feed points alone, at the slow
corner with the functional workload. The specification's 3% per rail is split into 1.5% for each level,
since the drops add. The top is fed at the crossings of the straps above over its TopMetal1 pins (301 for
VDD and 308 for VSS). A tile is fed at the crossings of the top's TopMetal1 straps over its Metal5 pins,
which differ between tile positions, so it is analysed at the position with the fewest, ``u_tile0`` in
release 2.2 (55 for VDD and 66 for VSS, the same at every position). ``make power-sources`` writes both
lists from the top's routed DEF into files that the sign-off configurations include.

=====  ====================================  ====================================
level  worst static drop, slow, release 3.2  release 1.0, typical, run signoff-02
=====  ====================================  ====================================
top    0.092% (0.99 mV)                      0.091% (1.09 mV)
tile   0.094% (1.02 mV)                      0.091% (1.10 mV)
=====  ====================================  ====================================

The drop in the chip's own TopMetal2 grid and pads is not included, and dynamic drop was not analysed.
At 150 MHz the instance draws 79.41 mW at the functional workload at the slow corner (the top's own
13.21 mW and four tiles at 16.55 mW each), from one supply of 1.08 V there and 1.2 V nominal. With
every fill piece tied to VSS the same workload takes 79.54 mW. Dynamic power
scales with the clock. Release 3.2 was analysed at 150 MHz only, where it takes 132.4 pJ a sample, and
at 137.5 MHz release 2.1's 71.51 mW (run arauca_wfg-11) is the figure measured. Release 1.0 drew 89.0 mW
at the typical corner.

Scan
----

The instance has nine scan chains between ``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 7 each run
through one of the tiles' two chains (tile k / 2, chain k % 2) and an eighth of the top's ``clk_core``
registers, and chain 8 holds the 94 ``clk_apb`` registers:

=============  =============
chain          scan flops
=============  =============
0, 4, 6        995
1, 2, 3        996
5, 7           997
8              94
=============  =============

Shift runs at 25 MHz (40 ns) on both clocks. Chain 8 is clocked by ``clk_apb`` and the others by
``clk_core``, so the two clocks need no fixed phase. The protocol:
``scan_mode`` high for the whole test, both resets held high, ``scan_en`` high while shifting, and each
chain's output valid after as many cycles as it has flops. The scan outputs change on the rising edge and
may be sampled at the end of the cycle. The tester changes ``scan_en``, like every other input, within
10 ns of a clock edge, and it reaches every scan flop, tile and clock gate before the next edge, a capture
edge too (22.19 ns to spare). Sign-off times
this in shift mode, with ``scan_en`` free. ``make scan-shift LEVEL=arauca_wfg SCAN_STAGE=final`` shifts a
pattern through every chain of the routed netlist (run signoff-11: 0 bits wrong in every chain). Every
flop is on a chain but the spare flops, which hold no function. Capture at the core clock is not a mode
of the hand-off, but the constraints' own capture mode (``scan_mode`` high, ``scan_en`` low, ``clk_apb``
at its own period) times it flat with ``make check-capture``: at the grade setup at slow is +0.354 ns and
hold at fast +0.030 ns, and the fastest capture clock is 6.313 ns (158.4 MHz) at slow.
The resets and the strap are bounded by the shift period there, so the tester must keep both resets high
through a capture burst and change them only in shift cycles.

Spare cells and metal-only fixes
--------------------------------

Each tile holds 16 clusters of spare cells on a 4 x 4 grid, and the top 36 more: 16 in the control band,
5 round the north SRAM row, 8 in the feeder band and 7 in the output strip under the tiles. A cluster has
two inverters, two buffers, two NAND2, two NOR2, an AND-OR (``sg13g2_a21o_1``), an OR-AND-invert
(``sg13g2_o21ai_1``), a 2:1 mux, an XOR and a scan flop with reset, with its own tie-low and tie-high cells.
Every input is tied and every output open, and the flops are clocked by ``clk_core`` and balanced with the
logic. The cells are named ``spare_NN_KIND`` (``get_cells spare_*``), and no logic cell is more than 146 um
from a spare of each kind in a tile and 224 um at the top (see the plan, section Spare cells).

A fault that the chip's verification finds late is mended in the metal layers alone: the fix is written
as an edit list, ``eco/LEVEL.edits`` (``connect spare_03_nand20 A NET`` moves a spare input off its tie
net), ``make wfg_tile-eco arauca_wfg-eco`` reroutes only the touched nets and streams a new GDS, and
``make eco-signoff`` signs the round off against the release with the same limits, holding cells, fill,
pins and outline unchanged. The plan, section Metal-only fixes, gives the details.

Fill
----

The instance carries its own density fill on every layer that it draws, and the kit's density rules pass
on it but for TopMetal2 (runs fill-01 for the tile and arauca_wfg-15). Every free site in its rows holds
a filler cell (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells, which break the kit's Metal1
spacing rule beside the instance's wires). Above that, the tiles fill Activ, GatPoly and Metal1 to Metal4 inside their outlines and Metal5
between their straps in their lower 420 um, and the top fills Activ, GatPoly and Metal1 to Metal5 outside
the tiles and SRAMs and TopMetal1 over the whole die. All fill is on the kit's filler datatype (22) and
floats.

=========  ======  =======  ======  ======  ======  ======  ======  =========  =========
level      Activ   GatPoly  Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1  TopMetal2
=========  ======  =======  ======  ======  ======  ======  ======  =========  =========
tile       35.81   21.91    47.59   38.06   38.38   49.78   43.15   0          0
instance   35.95   19.79    50.69   43.43   43.22   48.75   43.56   43.20      0
=========  ======  =======  ======  ======  ======  ======  ======  =========  =========

The figures are global densities in percent of the die, and the 800 x 800 um windows of the kit's rules
lie between 25% and 75% (65% for Activ) everywhere on the instance. The chip must add:

- TopMetal2 over the instance, which holds none. The kit wants 25% of it over the chip (TM2.c), so the
  chip's TopMetal2 straps and fill must bring the instance's area to that share, and keep the TM2.bR
  spacing of section Power.
- No fill inside the instance's outline on any other layer, since the instance's own fill already stands
  there and the abstract obstructs Metal1 to TopMetal1.

Each layer keeps its whole fill-to-drawn rule from the die edge (1.1 um for Activ and GatPoly, 0.42 um
for Metal1 to Metal5, 3 um for TopMetal1), so the chip's shapes next to the instance, and a second
instance abutted to it, need no keep-out of their own. Two instances side by side pass the kit's deck
across their shared edge (``make check-fill-abutment``).

Sign-off's extraction does not see the fill. Its timing was therefore bounded with every fill piece tied
to VSS, which couples each wire to the fill in full. That bound costs 0.14 ns in the tile and 0.06 ns at
the top of setup at slow and leaves the margins below (run arauca_wfg-15):

===========================================  ==================  =============================
figure                                       as extracted        with the fill tied to VSS
===========================================  ==================  =============================
setup at slow: tile, instance flat           +0.571, +0.354 ns   +0.433, +0.295 ns
hold at fast: tile, instance flat            +0.056, +0.030 ns   +0.050, +0.035 ns
clock insertion and skew, flat               1.630 to 2.056 ns,  1.671 to 2.165 ns, 0.495 ns
                                             0.426 ns
power at the workload, slow                  79.41 mW            79.54 mW
===========================================  ==================  =============================

Constraints assumed at the ports
--------------------------------

The instance was closed against these outside conditions. They stand as variables at the top of each
constraint file, and the hand-off SDC files give them as plain numbers.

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
instance's registers, with a hold delay of 0 on every port. In shift mode every port has 10 ns each way.

Loopback path
-------------

The learner's update uses the conjugate reference and leaves out the loopback path's gain. It therefore
converges only while that path's phase lies within 90 degrees of zero. The loopback receiver's phase must be
calibrated to that before learning, and the envelope level must leave room for the inverse of the path's
gain (specification, section Update).

Time jumps after HALT
---------------------

The specification lets the array master jump the time after HALT while a learned update is pending
(``STATUS`` bit 3). Release 1.2 (commit 79cdc37) paired loopback samples with the wrong references after
many such jumps, and decided the update wrongly after a jump from, onto or over U - 2 to U; with it the
master must not jump while bit 3 is set. Release 1.3 (commit 6fa7c83) mended the pairing as a metal ECO
and left the decision around U as errata.

Release 2.0 takes release 1.3's pairing into the RTL and decides the update in the cycle whose local time
equals U, whatever jumps came before, so every jump that the specification allows gives its result. Its
vector sets check each cycle around a pair and around U (section Time jumps after HALT of the
testbench notes). For the master, this means:

- The rules of release 1.3 go. A jump by part of a frame is allowed, and so is a jump from, onto or over
  U - 2 to U, and ARM, ABORT and coefficient writes may follow U at once.
- The specification's bounds stay (section Pairing and gradient): a jump ahead soon after the stop of at
  most X cycles, a jump back of at most 4,092 - X cycles, and after a jump by part of a frame no loopback
  sample with ``lb_valid`` high in the window's span while the update is pending.
- After a jump that brings U within 13 cycles of the element's last pair, the coefficient is written up to
  13 cycles after U. A read of it in those cycles returns the old or the new value, a write of it
  performed in them stands, and a core reset in them may lose the update. ``LEARN_DONE`` and the pending
  bit change at U as usual.
- A jump over U, with no cycle at U, leaves the update undecided, and the next learned pulse discards it
  without an event. A master that wants the update lands on or before U.
- The first drop or cancel decides the outcome, and both events are set only when they come in one
  cycle. Every release has behaved so; the specification now says it.

Release 2.0 has no spare flops in its function, so every flop of the top is on a scan chain again.

Memory test
-----------

Release 3.0 tests the seven SRAMs at the core clock through their BIST ports (specification, section
Memory test). A production test, or software in the field, runs it over APB with the sequence idle:

1. Stop the sequence (HALT or ABORT) and wait until ``STATUS`` reads 0, with no learner update pending and
   no capture open. A capture that waits for loopback samples that never come is closed only by a core
   reset.
2. Write ``MBIST_CTRL`` with the select mask in bits 6:0 and bit 8 set, for example 0x17F for all seven
   macros. A start that the block cannot take ends with ``apb_slverr`` and changes nothing.
3. Poll ``MBIST_STATUS`` until DONE (bit 1) reads 1. BUSY stays up for 5,639 core cycles: 41.0 us at
   137.5 MHz and 37.6 us at 150 MHz.
4. Read FAIL (bit 2) and the failed macros (bits 14:8), and ``MBIST_FAIL`` for the first failure: macro,
   word address, March element and background.
5. Load every selected table again (descriptors, codes, steering and coefficients) before the next ARM.
   A passing test leaves zeros in them, and the reference delay and capture tables need no loading.

While the test runs, table accesses end with ``apb_slverr``, an ARM is refused with the event
ARM_REFUSED, and the loopback input is ignored. Every selected SRAM is accessed in every cycle, so the
top's own power rises from 13.2 mW at the workload to 43.9 mW at the slow corner at 150 MHz, most of it
in the SRAMs (28.8 mW at release 3.0, run arauca_wfg-13), with the bench's activity in the test of all
seven SRAMs. The tiles stand idle meanwhile, at 1.07 mW each at slow (their clocks run and their
registers hold, run capture-01), so the instance draws 48.2 mW during a test, and the static drop stays
at 0.117% at slow, from the feed points of section Power. The tiles' figure comes from a reset window of their own bench,
whose inputs still switch, and the test's reads also reach the tiles' steering and coefficient inputs,
so a tile in a test lies between 1.07 and 3.26 mW. A core reset ends the test and leaves the selected tables
undefined. The test covers the arrays (stuck-at, transition, address-decoder and coupling faults), each
macro's BIST multiplexer and bit-mask bits, and the read path into the registers at the pins. It does not
cover the functional inputs ``A_ADDR``, ``A_DIN``, ``A_BM`` and the functional enables, which only the
block's own function exercises, nor retention, nor the physical bit order of the arrays.

Hand-off views
--------------

``make handoff`` builds the files below in ``build/handoff/`` and then checks them. The parasitics are
those of each level's whole sign-off run. The tiles are handed off as netlist, parasitics and Liberty,
because the instance's netlist places them as ``wfg_tile`` cells. Each folder also holds a
``SHA256SUMS`` of its files.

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

The Liberty views and the abstract are written from the layout and the per-corner extraction that the
sign-off command exports and times. ``make check-views`` compares each view with the routed level, timed
flat, at every port and corner, within 5% or 5 ps (0.5 fF for pin capacitance).

The SDC files are plain SDC, with every variable of the project's constraints resolved to a number, so
they need none of the project's scripts. Each port budget counts from a reference pin, the register nearest
its clock's mean arrival at all three corners, and the header of each file gives that mean and the
reference pin's own arrival at each corner. The reasons for the exceptions are given in the project's
constraints.

``make check-handoff`` holds the views to the floorplan. The abstract must give every pin on the edge and
layer that the floorplan plans for it, with clocks of USE CLOCK, obstruct Metal1 to TopMetal1, carry the
supplies on TopMetal1 alone and hold nothing on TopMetal2. Every tile, SRAM and cell placed in the GDS must
match its own GDS layer for layer. Each Liberty view must have the abstract's pins, supplies and area, an
insertion delay on each clock and an arc on every port that some mode times (the inputs ``apb_addr[1:0]``
and ``apb_enable``, which the netlist reads nowhere, aside). Each SDC must be read back by ``sta`` on the
hand-off netlist, Liberty and parasitics without a warning, and give the sign-off run's slack there
(functional mode: 0.354 ns of setup at slow and 0.030 ns of hold at fast).
``make broken-handoff`` plants one fault of each kind in copies of the views, and the check names them all.
The GDS merge repeats the shapes of cells that several source files draw (the kit's cells, which the
tile's GDS holds as well, and subcells that the three SRAM files share), which does not change the
geometry.
