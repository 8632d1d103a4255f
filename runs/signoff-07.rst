signoff-07: make signoff at release 2.1, and the release runs
=============================================================

``make signoff`` ran in a fresh clone of commit 86299c6 with an empty build folder, on 8 threads, with
the locked limits beside the clone. It ended with exit status 0 after 3,310 seconds (55 minutes). It built
the tile and the top from ``rtl/`` and signed both off, built both empty ECO rounds and held them to their
release, and ran every project check. The synthesized netlist, DEF, netlist, GDS and views of both levels
are byte for byte those of the dev build of runs wfg_tile-12 and arauca_wfg-11, on which
``runs/signoff.csv`` was recorded.

=============================================  =========================================================
step                                           result
=============================================  =========================================================
``signoff run signoff/wfg_tile.toml``          SIGNOFF PASS (29 passed), setup +0.608 ns, hold +0.060 ns,
                                               14.85 mW, record within its tolerances
``signoff run signoff/arauca_wfg.toml``        SIGNOFF PASS (31 passed), setup +0.414 ns, hold +0.027 ns,
                                               71.51 mW, record within its tolerances
ECO rounds, both lists empty                   DEF, netlist and GDS equal the release's at both levels
flat timing, func and shift, slow, fast        pass: setup +0.414 ns, hold +0.027 ns
clock insertion, 7,775 flops, slow             pass: 1.676 to 1.916 ns, skew 0.240 ns
floorplan figures, TopMetal2                   pass: 2.5000:1, channels 20.16 um, tile 57.9%, no TopMetal2
spare cells                                    pass at both levels
views of both levels                           pass at slow, typical and fast
two abutted instances                          pass: setup +1.398 ns at slow, hold +0.390 ns at fast
stricter antenna deck                          pass: no gate over the kit's ratio
four-state reset, array test                   pass, on RTL, synthesis and stitched netlists
hand-off                                       pass, SDC read back without a warning in both modes
each check on its bad input                    fails, as it must (14 cases)
scan shift, tile and top                       pass: 2 and 9 chains, no wrong bit
mutant proofs                                  pass: four proofs, and their five seen variants fail
the whole top bench in four states             pass: 34 runs, no unknown output
listed misses                                  none that names a test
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

Then, on the same build, ``signoff run signoff/wfg_tile.toml --release -j 8`` and ``signoff run
signoff/arauca_wfg.toml --release -j 8`` ended as below, with the lock and the record passing. The
mutants were caught by the design's own bench: 30 of 30 and 12 of 12 in the tile, 27 of 30 and 19 of 20 at
the top, the same figures as release 2.0.

.. code-block:: text

   SIGNOFF PASS wfg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS arauca_wfg: 31 passed; not applicable: frozen, rebuilt, faults

The two rows of ``signoff/pending`` are the project's own (the flow's correlation at the top and the
global route's six edges) and name no check of the command.

Capture at the core clock, density rules and dynamic drop were not run.
