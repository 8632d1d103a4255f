wfg_tile-08: routed tile, GDS and first full sign-off
=====================================================

From the global route of run 07 the flow now runs to a GDS: antenna repair on the global
routes (``flow/antenna.tcl``), the detailed route (``flow/detailed_route.tcl``), plain filler
cells (``flow/fill.tcl``, no decap cells, since the kit's break the Metal1 spacing rule), the
final database with its netlist, SDC and SPEF (``flow/final.tcl``), and the GDS, in which
KLayout streams the DEF with the kit's layer map and merges the cells' layouts
(``flow/stream_gds.py``). The signal pins come out on Metal4 drawing and pin datatypes (50/0,
50/2) with their labels on 50/25, and the supply pins on Metal5 (67/2, 67/25). The views for
the top (``make wfg_tile-views``) are written from the final database, each in a session of
its own.

Antenna repair put 17 diodes on the global routes, and the detailed route one more. The router
left no violation, with 360,508 um of signal wire (Metal2 126,548 um, Metal3 154,514 um,
Metal4 79,445 um, none above) and 83,052 vias. 15,566 filler cells close the rows.

The first whole sign-off run (``signoff run signoff/wfg_tile.toml``, 5 minutes 45 seconds on
8 cores) passed timing, electrical, clocks, routing, antenna, grid, IR drop, DRC and LVS, and
failed four checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload: fails from ones: %Error: wfg_learner.sv:388: Assertion failed in arauca_wfg_tb.dut.u_learner
   FAIL  mutants      1 of 2 items passed
           fail control: 66.667 % (at least 70), 8 of 12 caught (0 others proved equivalent)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for wfg_tile: run once with --record, and commit it

Nothing inside the tile reads ``scan_mode``, whose only use is to bypass the top's reset
synchronizers, so it is now listed under ``[[allow]]`` with that reason. The gate-level
failures come from the top's learner: from an all-ones start its assertion at line 388 fires
at 10 ns, before reset acts, on the synthesized and the routed netlist alike, while all 33 runs
from random starts pass. The control mutants that survive hold the reference-tap select
(``wfg_tile.sv`` line 154) or the pipeline enable at 1, which no run of the bench observes.
Both stand in ``signoff/pending`` until the bench and the top's RTL are changed. The second run
(7 minutes 18 seconds) recorded the figures in ``runs/signoff.csv``:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN wfg_tile (not signed off): 25 passed; open: mutants, gatesim

The binding setup path is still the reset's recovery check at the slow corner (0.733 ns); the
worst register path there has 1.281 ns. The worst hold, 0.077 ns at the fast corner, is the
scan input into ``in_tag[1]``.

==================== =============== =============== ===============
figure                route (flow)     first run        second run
==================== =============== =============== ===============
setup WNS, slow       +0.160 ns        +0.733 ns        +0.733 ns
hold WNS, fast        +0.057 ns        +0.077 ns        +0.077 ns
clock latency         -                1.005 ns         1.005 ns
clock skew            -                0.036 ns         0.036 ns
clock slew, typical   -                75 ps            75 ps
router violations     0                0                0
DRC markers           -                0                0
IR drop               -                0.043%           0.043%
power (workload)      -                4.20 mW          4.20 mW
cell area             185,221 um2      185,221 um2      185,221 um2
utilization           56.1%            56.1%            56.1%
verdict               -                FAIL             OPEN
==================== =============== =============== ===============

The flow's own figures are read under the sign-off aim of its reports, which on this layout
reads setup 0.57 ns worse and hold 0.02 ns worse than sign-off does. Shift mode passes with
26.5 ns of setup slack. The IR drop is fed over every Metal5 pin strap, so it leaves out the
top's grid above the tile. The Liberty views have not yet been compared with the signed-off
instance, and density was not checked by DRC.
