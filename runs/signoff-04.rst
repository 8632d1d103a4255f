signoff-04: make signoff at release 1.2, and the release runs
=============================================================

``make signoff`` ran in a fresh clone of commit 79cdc37 with an empty build folder, on 8 threads. It
ended with exit status 0 after 3,743 seconds (62 minutes). Every level was built from its RTL, both whole sign-off
runs of the release ended in SIGNOFF PASS, both ECO rounds ran with their empty edit lists and were signed
off, and every project check passed, each bad input failing as it must. The layouts of both levels are
byte for byte those of runs wfg_tile-11 and arauca_wfg-09, on which ``runs/signoff.csv`` was recorded.

=============================================  =========================================================
step                                           result
=============================================  =========================================================
``signoff run signoff/wfg_tile.toml``          SIGNOFF PASS (29 passed), setup +0.782 ns, hold +0.070 ns,
                                               record within 2% of ``runs/signoff.csv``
``signoff run signoff/arauca_wfg.toml``        SIGNOFF PASS (31 passed), setup +1.094 ns, hold +0.069 ns,
                                               record within 2%; mutants 28 of 30 and 19 of 20 with the
                                               extra bench
ECO rounds, empty lists                        DEF, netlist and GDS equal the release's at both levels
``signoff run signoff/wfg_tile_eco.toml``      SIGNOFF OPEN (29 passed): ``frozen`` open as listed,
                                               setup +0.782 ns, hold +0.070 ns
``signoff run signoff/arauca_wfg_eco.toml``    SIGNOFF OPEN (30 passed): ``frozen`` open as listed, and
                                               ``levels``, which rests on the tile's open ECO run;
                                               setup +1.094 ns, hold +0.069 ns
flat timing, func and shift, slow, fast        pass: setup +1.094 ns, hold +0.069 ns
clock insertion, 7,737 flops, slow             pass: 1.565 to 1.855 ns, skew 0.289 ns
floorplan figures, TopMetal2                   pass: 2.5000:1, channels 20.16 um, tile 58.1%, no TopMetal2
spare cells                                    pass: 16 and 36 clusters, reach at most 150 and 216 um
views, top and tile                            pass at slow, typical and fast (1,709 and 763 figures)
two abutted instances                          pass: setup +2.337 ns at slow, hold +0.227 ns at fast
stricter antenna deck                          pass: no gate over the kit's ratio
four-state reset, array test                   pass
hand-off, built and checked                    pass, SDC read back without a warning
each check on its bad input                    fails, as it must (the loose spare input, the moved
                                               ECO cell, the proofs' miters and a passing listed miss
                                               among them)
scan shift, tile and top                       pass: 2 and 9 chains, no wrong bit
mutant proofs, learn_jump                      pass: both proofs, ``learn_jump`` on the RTL
listed misses                                  OPEN: ``learn_jump_pair`` fails, as listed in
                                               ``signoff/pending``
=============================================  =========================================================

The verdict lines of the run, in order:

.. code-block:: text

   SIGNOFF PASS wfg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS arauca_wfg: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF OPEN wfg_tile_eco (not signed off): 29 passed; open: frozen; not applicable: macros, rebuilt, levels, faults
   SIGNOFF OPEN arauca_wfg_eco (not signed off): 30 passed; open: frozen, levels; not applicable: rebuilt, faults
   ECO UNCHANGED PASS
   CHECKS PASS
   SCAN SHIFT PASS
   OPEN  bench-learn_jump_pair fails, as listed in signoff/pending

Then, on the same build, ``signoff run signoff/wfg_tile.toml --release`` and ``signoff run
signoff/arauca_wfg.toml --release`` ended in SIGNOFF PASS (29 and 31 passed). At a release the top's
mutant check counts the design's own bench alone: 28 of 30 and 18 of 20, above the bars.

The ECO sign-off runs are open, not passed: the command does not compare a layout with a start that
equals it byte for byte, which a round with an empty list gives (run eco-01). ``make eco-unchanged``
stands in and passed. Capture mode, density rules and dynamic drop were not run.
