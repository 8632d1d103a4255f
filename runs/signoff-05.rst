signoff-05: make signoff at release 1.3, and the release runs
=============================================================

``make signoff`` ran in a fresh clone of commit 6fa7c83 with an empty build folder, on 8 threads. It
ended with exit status 0 after 3,313 seconds (55 minutes). It built release 1.2 from the frozen RTL and flow and signed
both levels off, applied the ECO of release 1.3 to the top (the patched copy of the RTL, its synthesis,
and the edit list on the released database), signed the ECO round off, and ran every project check on the
ECO round and the patched RTL, and on the released tile. The release layouts, the ECO round's DEF and
netlist, and the patched copy's synthesis are byte for byte those of the dev build of run eco-02, on which
``runs/signoff.csv`` was recorded.

The clone had no locked copy of the limits beside it for the command to compare with, so the three whole
runs of ``make signoff`` report the ``lock`` check as not applicable; the release runs below had one, and
passed it.

=============================================  =========================================================
step                                           result
=============================================  =========================================================
``signoff run signoff/wfg_tile.toml``          SIGNOFF PASS (28 passed), setup +0.782 ns, hold +0.070 ns
``signoff run signoff/arauca_wfg.toml``        SIGNOFF PASS (30 passed), release 1.2: setup +1.094 ns,
                                               hold +0.069 ns, mutants 28 of 30 and 19 of 20
ECO round of the top                           0 router violations; 129 nets touched
``signoff run signoff/arauca_wfg_eco.toml``    SIGNOFF PASS (31 passed): equiv against the patched copy's
                                               synthesis, rtl against the patched copy, frozen (0 cells
                                               added, moved, removed or resized, 180 nets rerouted),
                                               setup +0.700 ns, hold +0.069 ns, 75.93 mW, drop 0.094%,
                                               mutants 27 of 30 and 19 of 20, record within 2%
tile's round, empty list                       DEF, netlist and GDS equal the release's
top's edit list                                equals what ``eco/derive_edits.py`` writes
flat timing, func and shift, slow, fast        pass: setup +0.700 ns, hold +0.069 ns
clock insertion, 7,737 flops, slow             pass: 1.565 to 1.855 ns, skew 0.290 ns
floorplan figures, TopMetal2                   pass: 2.5000:1, channels 20.16 um, tile 58.1%, no TopMetal2
spare cells                                    pass: tile's 16 clusters; the top's 36 with the pins of the
                                               edit list as listed
views of the ECO round and of the tile         pass at slow, typical and fast
two abutted instances                          pass: setup +2.290 ns at slow, hold +0.228 ns at fast
stricter antenna deck                          pass: no gate over the kit's ratio
four-state reset, array test                   pass, on the patched RTL and the ECO netlist
hand-off from the ECO round                    pass, SDC read back without a warning
each check on its bad input                    fails, as it must
scan shift, tile and ECO round                 pass: 2 and 9 chains, no wrong bit; the patch's nine spare
                                               flops named off the chains
mutant proofs, frozen and patched learner      pass
jump cases on the patched copy                 pass (``bench-eco``: learn_jump and eight jump sets)
listed misses                                  OPEN: four jump cases fail on the patched learner, as
                                               listed in ``signoff/pending``
=============================================  =========================================================

The verdict lines of the run, in order:

.. code-block:: text

   SIGNOFF PASS wfg_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS arauca_wfg: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS arauca_wfg_eco: 31 passed; not applicable: lock, rebuilt, faults
   ECO UNCHANGED PASS
   ECO EDITS PASS: eco/arauca_wfg.edits is derived from the release
   CHECKS PASS
   HANDOFF PASS
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   BENCH ECO PASS
   OPEN  bench-eco-learn_jump_last fails, as listed in signoff/pending
   OPEN  bench-eco-learn_jump_early fails, as listed in signoff/pending
   OPEN  bench-eco-learn_jump_late fails, as listed in signoff/pending
   OPEN  bench-eco-learn_jump_skip fails, as listed in signoff/pending

Then, on the same build with the locked copy in place, ``signoff run signoff/wfg_tile.toml --release``
and ``signoff run signoff/arauca_wfg_eco.toml --release`` ended in SIGNOFF PASS (29 and 32 passed). At a
release the ECO configuration's mutant check counts the design's own bench alone: 27 of 30 and 18 of 20,
above the bars.

.. code-block:: text

   SIGNOFF PASS wfg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS arauca_wfg_eco: 32 passed; not applicable: rebuilt, faults

Capture mode, density rules and dynamic drop were not run.
