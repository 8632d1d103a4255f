wfg_tile-10: the tile at 58%, and the hole west of its centre
=============================================================

Release 1.0's routed tile used 56.1% of its rows, below the specification's 58%, because the
floorplan allowed 14% for the growth that the clock tree and repair bring and only 10.3% came:
185,221 um2 of routed cells from 151,834 um2 synthesized plus 16,155 um2 for the scan flops (run
signoff-02). The floorplan now takes the measured growth (``repair_growth`` 0.1026), so the core
is 564.96 x 567.00 um (150 rows) and the die 580.32 x 582.12 um. The floorplan check's band is now
57.5 to 58.49%, so that it reads 58% to the whole percent.

The hole
--------

The routed picture of release 1.0 showed an empty region about 100 um across west of the
centre. It was there after global placement already, with cells in spokes round it, which is
what the placer leaves when it spreads a first, clustered placement outward from one point and
has room to spare. The target density was 0.65 against 52% of the core taken by cells at
placement, so the placer could stop with a fifth of the core empty wherever it was. There is
no blockage there, and the grid and pins are the same on both sides. We ran global placement
of the new outline at three densities:

========= ====================== ======================= =========================
density    hole after placement   placed setup (slow)     routed utilization
========= ====================== ======================= =========================
0.65       about 90 um across     +0.125 ns               57.9%
0.60       about 50 um across     +0.172 ns               58.0%
0.56       none                   -0.110 ns               58.1%
========= ====================== ======================= =========================

We took 0.56, the cells' share with a small allowance. Placement then reads 0.2 ns worse,
because the cells spread over the whole core, but repair takes that back and the routed tile
closes with more margin than release 1.0. Wire length rose from 360,508 to 388,950 um.

Result
------

The whole sign-off run on the new tile passed every check but ``record``, whose figures
(die, core, wire length and power) moved on purpose; the record is renewed with release 1.1.
Power and the static drop are now judged at the slow corner (``[power] corner``), so both
columns give release 1.0's layout again at the slow corner too.

====================== ===================== =====================
figure                  release 1.0           this run
====================== ===================== =====================
die                     589.92 x 589.68 um    580.32 x 582.12 um
core rows               330,119 um2           320,332 um2
routed cells            185,221 um2           186,257 um2
utilization             56.1%                 58.1%
cells                   12,960                12,965
setup, slow             +0.733 ns             +0.794 ns
hold, fast              +0.077 ns             +0.083 ns
power, slow             15.19 mW              15.53 mW
static drop, slow       0.093%                0.082%
====================== ===================== =====================

The drop was 0.091% at the typical corner at release 1.0. The release-1.0 figures at the slow
corner come from ``signoff run --only power,ir`` on that release's layout with the slow corner
set. The tile's global route still ends one or two tracks over on a gcell edge inside the tile;
the detailed route is clean.
