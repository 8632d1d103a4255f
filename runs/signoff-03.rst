signoff-03: make signoff at release 1.1, and the release runs
=============================================================

``make signoff`` ran in a fresh clone of commit b8baaa4 with an empty build folder, on 8 threads. It
ended with exit status 0 after 2,913 seconds (49 minutes). Every level was built from its RTL, both
whole sign-off runs ended in SIGNOFF PASS, and every project check passed, each bad input failing as it
must. The layouts of both levels are byte for byte those of runs wfg_tile-10 and arauca_wfg-08 on
which ``runs/signoff.csv`` was recorded.

=========================================  =============================================================
step                                       result
=========================================  =============================================================
``signoff run signoff/wfg_tile.toml``      SIGNOFF PASS (29 passed), setup +0.794 ns, hold +0.083 ns,
                                           record within 2% of ``runs/signoff.csv``
``signoff run signoff/arauca_wfg.toml``    SIGNOFF PASS (31 passed), setup +0.993 ns, hold +0.067 ns,
                                           record within 2% of ``runs/signoff.csv``
views of both levels                       written from the sign-off export and extraction
flat timing, func and shift, slow, fast    pass: setup +0.993 ns, hold +0.067 ns
clock insertion, 7,637 flops, slow         pass: 1.645 to 1.926 ns, skew 0.281 ns
floorplan figures, TopMetal2               pass: 2.5000:1, channels 20.16 um, tile 58.1%, no TopMetal2
views, top and tile                        pass at slow, typical and fast (1,709 and 763 figures)
two abutted instances                      pass: setup +3.309 ns at slow, hold +0.181 ns at fast
stricter antenna deck                      pass: no gate over the kit's ratio
four-state reset, array test               pass
hand-off, built and checked                pass, SDC read back without a warning
each check on its bad input                fails, as it must
scan shift, tile and top                   pass: 2 and 9 chains, no wrong bit
=========================================  =============================================================

Then, on the same build, ``signoff run signoff/wfg_tile.toml --release`` and ``signoff run
signoff/arauca_wfg.toml --release`` both ended in SIGNOFF PASS (29 and 31 passed).

Against release 1.0 (run signoff-02):

=====================================  =========================  =========================
figure                                 release 1.0                release 1.1
=====================================  =========================  =========================
instance die                           2,872.80 x 1,149.12 um     2,749.95 x 1,099.98 um
                                       (3.301 mm2)                (3.025 mm2)
tile die                               589.92 x 589.68 um         580.32 x 582.12 um
tile utilization                       56.1%                      58.1%
tile setup at slow, hold at fast       +0.733, +0.077 ns          +0.794, +0.083 ns
instance setup at slow, hold at fast   +0.951, +0.071 ns          +0.993, +0.067 ns
power at slow, tile and instance       15.2 and 86.0 mW           15.5 and 74.4 mW
static drop at slow, tile, instance    0.093%, 0.094%             0.087%, 0.099%
global route overflow, before/after    4 / 3 tracks               1 / 4 tracks
tree
cells placed, tile and instance        12,960 and 25,280          12,978 and 25,783
=====================================  =========================  =========================

Release 1.0's figures at the slow corner come from ``signoff run --only power,ir`` on its own
layout with the slow corner set; at the typical corner it read 18.4 and 89.0 mW and 0.091% at both
levels. The top's global route still ends one to four tracks over its reserve (run arauca_wfg-08);
the detailed route is clean. Capture mode, density rules and dynamic drop were not run.
