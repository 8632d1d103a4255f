wfg_tile-12: parasitics matched to sign-off, power recovery and a new outline
=============================================================================

Release 2.0's tile signed off with +0.782 ns of setup slack at the slow corner, while its own route
stage read +0.012 ns in the layout mode. The flow read its routed wires and its timing unlike sign-off in
four ways, and repair spent cells and power on the difference. We found each cause by timing the
release's ``final.odb`` once with the flow's extraction and once with sign-off's SPEF, and by
``scripts/parasitics_correlation.py`` on both sets (one timer, two SPEF sets):

* The layout tool's timing aim added crosstalk and fitted terms that sign-off does not have. On the
  same extraction they read setup 0.11 ns and hold 0.01 ns worse in the tile (0.92 and 0.03 ns at the
  top).
* The platform's wire values set every via to 2 ohm in the database, a tenth of the technology LEF's
  20 ohm, and the route stage's extraction read them from there. Total resistance came out at 0.18 of
  sign-off's, and wire delays on the nets over 500 um at 0.44 of sign-off's (median).
* The route stage read one nominal extraction for both corners, where sign-off takes 1.12 times the
  capacitance at slow and 0.88 at fast.
* The layout tool's extraction reads 4.9% more capacitance from the kit's rules than OpenRCX does in the
  tile (2.1% at the top). No option of its own changed that figure, and its older engines gave 2.4%.

The flow now times by the tables alone, sets the LEF's via resistance in every stage, reads copies of the
rules divided by the level's factor (1.049 here), repairs setup on the slow corner's copy and hold on the
fast corner's, and times the route and final stages at each corner's factor (the plan, section Parasitics
and repair).

Correlation on the routed tile (functional mode, the flow's route-stage parasitics against sign-off's):

=================================================  ===========================  ===========================
figure                                             release 2.0                  this run
=================================================  ===========================  ===========================
total resistance, flow over sign-off               0.182                        0.996
total capacitance, flow over sign-off (nominal)    1.047                        1.001
wire delay on nets over 500 um, median ratio       0.442 slow, 0.530 fast       0.969 slow, 0.973 fast
load pins outside 10% (delay, slew), slow          45 and 25 of 45              0 and 0 of 28
worst setup at slow, flow and sign-off             +0.736 and +0.782 ns         +0.573 and +0.608 ns
worst hold at fast, flow and sign-off              +0.050 and +0.070 ns         +0.060 and +0.060 ns
=================================================  ===========================  ===========================

The flow's setup figure before is the route stage's own timer with its aim on release 2.0's database.
After, the aim has no terms of its own, and the figure is what OpenROAD reads on the flow's SPEF. A single
factor of 1.04 for both levels, which we tried first, left the tile's worst setup 0.053 ns from
sign-off's.

Power
-----

The tile draws 15.8 mW at the workload. Half of it is in its registers, which no layout step changes. We
tried these steps at the rest, each judged by ``signoff run --only power``:

==================================================================  ========  =====================
step                                                                power mW  kept
==================================================================  ========  =====================
release 2.0                                                         15.755
timing and parasitics as sign-off reads them                        15.277    yes
cells sized down on the global routes to 0.5 ns of slack            15.182    yes
slack spent for area in placement and repair as well                15.319    no
clock tree leaves ``sg13g2_buf_2`` instead of the builder's buf_4   15.007    yes
leaves ``sg13g2_buf_1``                                             15.062    no, 60 more leaves
tree skew bound 0.25 ns instead of 0.15 ns                          15.523    no, 429 tree buffers
all of the kept steps on the new outline (this run)                 14.848
==================================================================  ========  =====================

A leaf buffer drives eight flops every cycle at the workload, and buf_2 takes about half the internal
energy of buf_4. The clock-pin slew at the typical corner is 83 ps (limit 150).

======================================  =====================  =====================
power at the workload, slow (mW)        release 2.0            this run
======================================  =====================  =====================
clock tree                              2.009                  1.618
registers                               8.053                  7.995
combinational logic                     4.401                  4.258
timing buffers                          0.966                  0.587
hold buffers                            0.011                  0.017
slew and length repair                  0.148                  0.197
port buffers                            0.092                  0.100
spare cells                             0.075                  0.075
total                                   15.755                 14.848
======================================  =====================  =====================

======================================  =====================  =====================
placed cells by cause                   release 2.0            this run
======================================  =====================  =====================
logic                                   10,004                 9,465
registers, clock gate                   1,113, 1               1,113, 1
clock tree                              178                    205
scan-enable tree (repair)               214                    233
reset tree (repair)                     213                    235
timing buffers                          955                    520
hold buffers                            41                     59
slew and length repair                  127                    161
port buffers                            165                    165
spares, ties                            240, 1                 240, 1
total                                   13,252                 12,398
======================================  =====================  =====================

The tables come from ``scripts/breakdown.py`` on each release's ``final.v`` and the sign-off command's
``power/instances.tsv``. The fanout limit of 8 alone would need 164 clock buffers and 162 each for the scan
enable and the reset in four levels. The tile's own scan-enable and reset nets stay with repair, which
builds them 15 and 9 levels deep; neither switches at the workload.

Outline
-------

At release 2.0's core the recovered tile filled 55.4% of its rows, outside the project's band of 57.5 to
58.49%. The floorplan's growth allowance is now the one that this flow brings. It grew the 167,989 um2 at
scan size by 5.3% to 6.3% over three cores and placements, and 5.7% keeps the tile in the band. The core is
558.24 x 559.44 um (148 rows) and the die 573.60 x 574.56 um, 11.52 um narrower and 11.34 um lower. The
routed tile holds 180,821 um2 of cells, 57.9% of its rows.

=================================  =====================  =====================
figure                             release 2.0            this run
=================================  =====================  =====================
die                                585.12 x 585.90 um     573.60 x 574.56 um
cells placed, cell area            13,252, 189,066 um2    12,398, 180,821 um2
utilization                        58.1%                  57.9%
setup at slow, hold at fast        +0.782, +0.070 ns      +0.608, +0.060 ns
power at slow                      15.76 mW               14.85 mW
global route overflow              none                   none
=================================  =====================  =====================

The last figures are from ``signoff run signoff/wfg_tile.toml -j 8 --record`` on the dev build that
release 2.1 rebuilds (SIGNOFF PASS, 28 passed). The power recovery reaches 5.8% at the tile.
