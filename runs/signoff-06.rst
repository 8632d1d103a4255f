signoff-06: make signoff at release 2.0, and the release runs
==============================================================

``make signoff`` ran in a fresh clone of commit cf5ec53 with an empty build folder, on 8 threads, with
the locked limits beside the clone. It ended with exit status 0 after 2,925 seconds (49 minutes). It built the tile
and the top from ``rtl/`` and signed both off, built both empty ECO rounds and held them to their
release, and ran every project check. The tile's DEF, netlist, GDS and four views are byte for byte
those of release 1.2 (and so of release 1.3), and the top's synthesis, DEF, netlist and GDS those of
the dev build of run arauca_wfg-10, on which ``runs/signoff.csv`` was recorded.

=============================================  =========================================================
step                                           result
=============================================  =========================================================
``signoff run signoff/wfg_tile.toml``          SIGNOFF PASS (29 passed), setup +0.782 ns, hold +0.070 ns
``signoff run signoff/arauca_wfg.toml``        SIGNOFF PASS (31 passed), setup +1.155 ns, hold +0.079 ns,
                                               75.66 mW, drop 0.106%, mutants 27 of 30 and 19 of 20,
                                               coverage 100% of lines and 99.8% of branches, record
                                               within its tolerances
ECO rounds, both lists empty                   DEF, netlist and GDS equal the release's at both levels
flat timing, func and shift, slow, fast        pass: setup +1.155 ns, hold +0.079 ns
clock insertion, 7,775 flops, slow             pass: 1.530 to 1.927 ns, skew 0.397 ns
floorplan figures, TopMetal2                   pass: 2.5000:1, channels 20.16 um, tile 58.1%, no TopMetal2
spare cells                                    pass: tile's 16 clusters, top's 36, every logic cell of
                                               the top within 208 to 216 um of each kind (bound 240)
views of both levels                           pass at slow, typical and fast
two abutted instances                          pass: setup +2.127 ns at slow, hold +0.350 ns at fast
stricter antenna deck                          pass: no gate over the kit's ratio
four-state reset, array test                   pass, on RTL, synthesis and stitched netlists
hand-off                                       pass, SDC read back without a warning, func +1.155 ns
                                               and +0.079 ns
each check on its bad input                    fails, as it must (14 cases)
scan shift, tile and top                       pass: 2 and 9 chains (1,113 and 7,769 scan flops), no
                                               wrong bit
mutant proofs                                  pass: four proofs, and their five seen variants fail
the whole top bench in four states             pass: 34 runs, no unknown output
listed misses                                  none listed
=============================================  =========================================================

The verdict lines of the run, in order:

.. code-block:: text

   SIGNOFF PASS wfg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS arauca_wfg: 31 passed; not applicable: frozen, rebuilt, faults
   ECO UNCHANGED PASS
   CHECKS PASS
   HANDOFF PASS
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   FOUR STATE PASS

Then, on the same build, ``signoff run signoff/wfg_tile.toml --release`` and ``signoff run
signoff/arauca_wfg.toml --release`` ended as below. At a release the command counts the design's own
bench alone, which now holds every jump set through ``learn_jumps``: 27 of 30 and 19 of 20, above the bars.

.. code-block:: text

   SIGNOFF PASS wfg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS arauca_wfg: 31 passed; not applicable: frozen, rebuilt, faults

Capture mode, density rules and dynamic drop were not run.
