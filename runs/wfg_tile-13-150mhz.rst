wfg_tile-13: the tile at the 150 MHz grade
==========================================

The tile's RTL and flow settings are release 2.1's, and its constraints give ``clk_core`` 6.6667 ns. Run
arauca_wfg-12 holds the analysis of both levels and the tables of power and cells beside release 2.1.

Release 2.1's routed tile, timed by sign-off at 6.6667 ns, met setup by 2 ps at the slow corner, on a
CORDIC stage pair from ``u_phase.x_negative`` to ``u_cordic.iteration[2].stage.x_held[18]`` (36 cells), and
18 endpoints lay within 0.1 ns. Hold (+0.060 ns) does not depend on the period. Laid out at the grade,
synthesis maps for the shorter period and repair keeps its margin, so the tile closes with room:

=========================================  ======================  ======================
figure (sign-off)                          release 2.1             this run
=========================================  ======================  ======================
period                                     7.2727 ns               6.6667 ns
setup at slow, hold at fast                +0.608, +0.060 ns       +0.571, +0.056 ns
worst setup path                           CORDIC stage pair       ``in_coef_re[2]`` to
                                                                   ``u_cmul.i_re_low[23]``
power at the workload, slow                14.85 mW                16.55 mW
synthesized cell area, cells               151,834 um2, 10,963     153,319 um2, 11,185
placed cells, utilization                  12,398, 57.9%           12,513, 58.2%
core, die                                  558.24 x 559.44 um,     560.64 x 559.44 um,
                                           573.60 x 574.56 um      576.00 x 574.56 um
static IR drop at slow                     0.083%                  0.09%
global route after the tree                no overflow             no overflow
flow against sign-off, worst setup, hold   0.035, 0.000 ns         0.030, 0.001 ns
=========================================  ======================  ======================

The floorplan derives the core from the synthesized area with release 2.1's growth allowance of 5.7%,
which kept the routed tile inside the 58% band, so the outline follows the cells without a new
allowance. The views, the two-instance check, the spare clusters (140 to 146 um from every logic cell,
bound 160 um) and the top's channels (20.16 um) were built and checked again on the new outline. The
figures are from ``signoff run signoff/wfg_tile.toml --record`` (SIGNOFF PASS, 28 checks), ``make
check-floorplan-figures``, ``make check-views CHECK_LEVEL=wfg_tile`` and
``scripts/parasitics_correlation.py``.
