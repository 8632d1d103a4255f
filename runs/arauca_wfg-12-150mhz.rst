arauca_wfg-12: the 150 MHz grade at both levels
================================================

Release 2.2 closes the same design with ``clk_core`` at 6.6667 ns (150 MHz) instead of the
specification's 7.2727 ns. Function, RTL, ports, the four tiles, the seven SRAMs, the testbench,
uncertainty, derates and port budgets in ns are release 2.1's. This record covers both levels: where
release 2.1 fails at the new period, what was changed, and the figures of the new layouts. Run
wfg_tile-13 holds the tile's own figures.

Release 2.1 at 150 MHz
----------------------

Release 2.1's routed databases were timed with the new constraints and nothing else changed: sign-off's
timer and extraction at each level (``signoff run --only timing``), ``make check-flat-timing`` through
the tiles, and the two-instance check on 2.1's views.

==========================  ===============  ===============  ================  ===============
level                       setup func slow  hold func fast   setup shift slow  hold shift fast
==========================  ===============  ===============  ================  ===============
tile                        +0.002 ns        +0.060 ns        pass              +0.060 ns
top, tiles by their views   -0.192 ns        +0.027 ns        pass              +0.027 ns
flat through the tiles      -0.192 ns        +0.027 ns        +21.305 ns        +0.027 ns
two abutted instances       +0.792 ns        +0.390 ns
==========================  ===============  ===============  ================  ===============

At the top 17 endpoints miss setup at slow, by 1.004 ns in all. Nothing else fails: no hold check at
either corner, no recovery or removal check (worst recovery +4.09 ns), no crossing bound, no clock gate
and nothing in shift mode. ``scripts/failing_paths.tcl`` wrote every endpoint below 0.1 ns on the flat
design, and ``scripts/path_classes.py`` sorted them by the unit that holds the endpoint (fail: below 0;
near: from 0 to 0.1 ns; data: the data path from the launching clock pin; skew: capture clock minus
launch clock, in ns):

==========================  ====  ====  =======  =====  ======  =====  ===========================================
class                       fail  near  worst    data   skew    depth  worst endpoint
==========================  ====  ====  =======  =====  ======  =====  ===========================================
register read-back          3     2     -0.192   6.308  -0.128  13     ``u_apb.u_regs.core_rdata[7]``
SRAM pins                   9     4     -0.169   5.806  -0.454  10     ``u_coef_ram0`` ``A_MEN``
feeder                      2     0     -0.112   6.143  -0.116  9      ``u_feeder.coef0_low_done``
SRAM outputs to feeder      3     5     -0.027   6.209  +0.179  2      ``u_feeder.coef0_high_pins[9]``
tile CORDIC                 0     44    +0.002   6.081  -0.168  36     ``u_tile1/u_cordic.iteration[2]...x_held[18]``
tile complex multiply       0     28    +0.070   6.041  -0.150  40     ``u_tile2/u_cmul.q_im_low[23]``
learner                     0     4     +0.070   6.024  -0.171  35     ``u_learner.partial_high[24]``
carrier NCOs                0     1     +0.090   5.986  -0.189  40     ``u_nco1.phase[31]``
==========================  ====  ====  =======  =====  ======  =====  ===========================================

The sequencer, envelope ramp, sync bus, ports, tile pins, phase sum and rounding had no endpoint within
0.1 ns. The worst path, from the register bank's address to its read-back register, and the worst SRAM
pin, from the table index to ``u_coef_ram0``'s enable (flat, slow, arrival at each cell's output):

.. code-block:: text

   u_apb.u_regs.address[2]/Q -> u_apb.u_regs.core_rdata[7]/D        slack -0.192
      2.224  address[2]/Q (sdfrbpq_1)      5.301  _14874_/Y (a21oi_2)
      2.547  rebuffer6022/Y (inv_1)        6.735  _14875_/Y (a21oi_1)
      3.179  rebuffer3044/X (buf_2)        7.544  _14877_/Y (a22oi_1)
      4.032  _14564_/Y (inv_1)             8.145  core_rdata[7]/D, required 7.954
      4.540  _14873_/Y (a22oi_1)

   u_apb.u_regs.tbl_index[5]/Q -> u_coef_ram0.u_macro/A_MEN          slack -0.169
      2.608  tbl_index[5]/Q (sdfrbpq_1)    6.636  max_length8434/X (buf_2)
      4.773  rebuffer6083/Y (inv_1)        7.475  rebuffer8772/Y (inv_1)
      5.879  remap9792/Y (inv_1)           7.684  A_MEN, required 7.514 (clock pin 0.45 ns early)

Both are short paths of single-drive cells, several of them taking 0.7 to 1.4 ns on long nets. They are
the cells that the power recovery of run arauca_wfg-11 sized down wherever 7.2727 ns left over 0.5 ns of
slack. The SRAM pins also lose the 0.45 ns by which their clock leads the launching registers, the price
of hanging the SRAM clock pins two tree levels up. The tile met by 2 ps, on CORDIC stages of 36 cells.

Fixes
-----

* Sizing. The flow now runs at the grade's period, so repair and recovery size these paths for
  6.6667 ns. No RTL changed: the deepest paths, the tile's CORDIC and complex multiply stages (30 to 33
  cells), meet with +0.57 ns once sized, and the NCO and learner loops with +0.62 to +0.70 ns. The failing
  endpoints of release 2.1 at the grade's layout (flat, slow):

  ==========================================  =========  ==========
  endpoint                                    2.1        this run
  ==========================================  =========  ==========
  ``u_apb.u_regs.core_rdata[7]``              -0.192     +1.090
  ``u_coef_ram0.u_macro/A_MEN``               -0.169     +1.102
  ``u_feeder.coef0_low_done``                 -0.111     +1.006
  ``u_feeder.coef0_high_pins[9]``             -0.027     +0.636
  ==========================================  =========  ==========

* Clock scheduling. The SRAM clock pins stay two levels up. With one level (``early_clock_pins {RM_* 1}``)
  the top's flow read setup +0.471 ns against +0.379 ns, but hold at fast +0.025 ns, 196 hold buffers
  against 168 and three gcell edges over the reserve. The write paths meet with +0.54 ns as they are.
* Floorplan. A density screen at ``u_steer_ram``'s south-east corner (below).
* Constraints. Only the period moved. The crossing bound is one core period, so it follows the grade,
  the tile's port shares of 55% give the outside 3.67 ns and the tile 3.0 ns, and the functional mode's
  scan ports keep half a period. No exception was added.

Global route at u_steer_ram
---------------------------

Release 2.1's six edges one track over the reserve after the tree lie at ``u_steer_ram``'s south-east
corner, where the south row's east gap opens into the feeder band, not at the west gap as run
arauca_wfg-11 read them. That run read ``groute.congestion.rpt``, which each incremental route rewrites
and which then held the last route's two edges. The stage's first global route, run again on 2.1's
``cts.odb``, gives the six back:

=====================  =======  ===========  ===============================================================
gcell (um)             layer    cap./usage   nets
=====================  =======  ===========  ===============================================================
(1749.6, 619.2)        Metal3   24/22        ``steer_pins[61]``, ``coef1_low_pins[1]``, ``lr_q[6]``, a clock leaf
(1663.2, 640.8)        Metal3   21/20        ``steer_pins[56,58,59,62]``, ``cap_rdata[0]``, tile broadcast
(1670.4, 640.8)        Metal3   22/21        as above
(1735.2, 669.6)        Metal3   25/25        ``fd_ref_slot[1]``, a clock net, a repair net
(1778.4, 691.2)        Metal2   21/15        ``cap_rdata[24,25]``, ``pass_first[0]``, ``A_DIN[63]``'s net
(1778.4, 698.4)        Metal2   21/14        as above
=====================  =======  ===========  ===============================================================

Three things meet there. Metal3 carries 10 to 12 nets a gcell edge along the whole feeder band, against
about 13 after the reserve. Nets from the control band come down the east gap along its west wall (4 to 6
Metal2 and 8 to 12 Metal4 wires in its two western gcell columns, 0 to 3 in the rest) and turn west
under the SRAM's last data pins. And the band's cells are densest there: 61.6% of the rows from x 1,656
to 1,784 um after the tree, 75.7% in its last column, against 57.4% under the rest of the pin edge.

The fix is a partial blockage over the feeder band from the east halo 128 um westwards, the width over
which the edges spread, at 50%. Global placement scales its target density by it, and it goes before the
first legalization, since the legalizer takes a partial blockage for a full one. Attempts on 2.1's own
placement (the flow is deterministic, so each difference comes from the edit):

============================================  ============  ===================  =======================
form                                          corner cells  first route          incremental routes
============================================  ============  ===================  =======================
release 2.1                                   61.6%         6 edges              6, then 2
screen at 50%, kept through legalization      0%            none                 2, then none
screen at 70%, removed before legalization    43.1%         1 edge               1, then none
screen at 50%, removed before legalization    33.8%         none                 none
the same screen at the south-west corner      -             6 edges (channel)    6, then 3
============================================  ============  ===================  =======================

The last row is a control. It moved six edges into the channel between ``u_tile1`` and ``u_tile2``, so
edges of one track still come and go with the placement. On the 150 MHz netlist without the screen the
global route had no edge over either. With it the flow's setup went from +0.379 to +0.463 ns and the
hold buffers from 168 to 153, so the screen stays.

Results
-------

The figures are from ``signoff run --record`` at both levels on the dev build of this change,
``make checks``, ``scripts/breakdown.py`` and ``scripts/parasitics_correlation.py``.

==========================================  ============================  ============================
figure                                      release 2.1 (7.2727 ns)       this run (6.6667 ns)
==========================================  ============================  ============================
setup at slow: tile, top, flat              +0.608, +0.414, +0.414 ns     +0.571, +0.462, +0.436 ns
hold at fast: tile, top, flat               +0.060, +0.027, +0.027 ns     +0.056, +0.050, +0.050 ns
shift mode, flat: setup, hold               +21.31, +0.027 ns             +22.25, +0.050 ns
recovery, removal at the top (slow, fast)   +4.695, +6.017; +1.173,       +3.823, +5.361; +1.139,
                                            +0.445 ns                     +0.430 ns
two abutted instances: setup slow, hold     +1.398, +0.390 ns             +0.793, +0.349 ns
fast
clock insertion and skew, flat              1.676 to 1.916, 0.240 ns      1.564 to 1.960, 0.395 ns
static IR drop at slow: tile, top           0.083%, 0.070%                0.09%, 0.10%
power at the workload, slow: instance       71.51 mW                      79.06 mW
energy a sample (power over 4 f)            130.0 pJ                      131.8 pJ
tile: cells, utilization, die               12,398, 57.9%,                12,513, 58.2%,
                                            573.60 x 574.56 um            576.00 x 574.56 um
top: cells placed, hold buffers             22,494, 75                    22,949, 153
global route after the tree: tile, top      none, 6 edges                 none, none
flow against sign-off, worst setup:         0.035; 0.058 ns               0.030; 0.032 ns
tile; top
long-net load pins outside 10%: tile, top   0 of 28, 229 of 3,833         0 of 34, 287 of 4,100
==========================================  ============================  ============================

Power by group at the workload, slow corner (mW):

================================  ============  ============  ============  ============
group                             tile, 2.1     tile, 2.2     top, 2.1      top, 2.2
================================  ============  ============  ============  ============
clock tree                        1.618         1.954         3.004         3.176
registers                         7.995         8.757         5.410         5.789
logic                             4.258         4.871         0.228         0.236
timing buffers                    0.587         0.568         0.231         0.337
hold buffers                      0.017         0.002         0.000         0.003
slew and length repair            0.197         0.208         0.125         0.101
port buffers                      0.100         0.105         0.035         0.039
SRAMs                                                         2.914         3.007
spare cells                       0.075         0.082         0.167         0.182
total                             14.848        16.546        12.116        12.873
================================  ============  ============  ============  ============

Scaled by the clock alone, release 2.1 would draw 78.0 mW at 150 MHz. Each tile draws 2.1% more than its
scaled figure (16.55 against 16.20 mW), in the logic and registers that synthesis and repair sized for the
shorter period. The top's own 12.87 mW is 0.35 mW below its scaled figure, since the SRAMs' reads follow
the workload's accesses and not the clock (3.01 against 2.91 mW). The workload runs 24,834 cycles at the
grade against 23,144, because its table loads take the same time in APB cycles, and its nine pulses and
their samples are the same.

Placed cells by cause:

================================  ==========  ==========  ==========  ==========
cells                             tile, 2.1   tile, 2.2   top, 2.1    top, 2.2
================================  ==========  ==========  ==========  ==========
logic                             9,465       9,748       11,549      11,750
registers and clock gates         1,113       1,114       3,350       3,350
clock tree buffers                205         214         903         882
scan-enable tree                  233         208         535         532
reset trees                       235         228         475         486
timing buffers                    520         422         2,485       2,757
hold buffers                      59          15          75          153
slew and length repair            161         158         544         459
port buffers                      165         165         389         389
diodes, spares, ties              241         241         2,178       2,180
SRAMs, tiles                                                11          11
total                             12,398      12,513      22,494      22,949
================================  ==========  ==========  ==========  ==========

The tile's repair buffers fell (520 to 422 timing, 59 to 15 hold) while its logic grew by 283 cells, since
synthesis now maps for 6.6667 ns (153,319 um2 against 151,834 um2), and the core is 2.4 um wider with
it. At the top the timing buffers rose by 272, 244 of them on register-to-register paths, and the hold
buffers by 78: 114 of the 153 stand in front of SRAM pins, 24 on the sample outputs and 15 at flop and
scan data pins and ports. Why the sample outputs need hold buffers again was not traced.

Worst paths at 150 MHz
----------------------

============================================================  =======  ==========================================
path (sign-off, slow)                                         slack    what limits it
============================================================  =======  ==========================================
tile: ``in_coef_re[2]`` to ``u_cmul.i_re_low[23]``            +0.571   a 16 x 8 partial product, 30 cells
tile: CORDIC iteration 2 to iteration 4                       +0.581   a CORDIC stage pair, 33 cells
top: ``lb_q[3]`` to ``u_learner.loop_q[3]``                   +0.462   the loopback input's 3.6 ns budget
top: ``u_code_ram`` read to ``u_sequencer.code_rdata[29]``    +0.531   the SRAM's access time
top: ``tbl_wdata[6]`` to ``u_coef_ram0`` ``A_DIN[6]``         +0.538   the SRAM clock pins' early clock
top: register bank read-back                                  +0.543   a 14-cell read multiplexer
============================================================  =======  ==========================================

Flat through the tiles the worst path is the loopback input too, at +0.436 ns. With the same layouts,
setup would fail below 6.096 ns in the tile (164 MHz) and 6.231 ns flat (160 MHz). A next grade is
limited at the top by the fixed port budgets and the SRAMs' access and setup times, which leave the
logic no room, and in the tile by the CORDIC's stage pairs and the multiplier's partial products.

Not done
--------

The stricter antenna deck, scan shift, four-state runs, hand-off and the empty ECO rounds ran with the
release's ``make signoff`` (run signoff-08), not on this build alone. The one-level SRAM clock was judged
by the flow's final reports, not by sign-off. The density screen has one control run, not a sweep.
