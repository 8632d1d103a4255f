signoff-09: make signoff at release 3.0, and the release runs
=============================================================

``make signoff`` ran in a fresh clone of commit d8d40a3 with an empty build folder, on 8 threads, with the
locked limits beside the clone. It ended with exit status 0 after 7,138 seconds (119 minutes, with the release runs beside it). It built the
tile and the top from ``rtl/`` at the 150 MHz grade (6.6667 ns) and signed both off, built both empty ECO
rounds and held them to their release, and ran every project check. The synthesized netlists, DEFs and
GDS of both levels are byte for byte those of the dev build of runs wfg_tile-13 and arauca_wfg-13, on
which ``runs/signoff.csv`` was recorded.

=============================================  =========================================================
step                                           result
=============================================  =========================================================
``signoff run signoff/wfg_tile.toml``          SIGNOFF PASS (29 passed), setup +0.571 ns, hold +0.056 ns,
                                               16.55 mW
``signoff run signoff/arauca_wfg.toml``        SIGNOFF PASS (31 passed), setup +0.418 ns, hold +0.030 ns,
                                               79.06 mW, mutants 26 of 30 and 19 of 20
ECO rounds, both lists empty                   DEF, netlist and GDS equal the release's at both levels
flat timing, func and shift, slow, fast        pass: setup +0.418 ns, hold +0.030 ns (shift +22.002 ns)
clock insertion, 8,059 flops, slow             pass: 1.578 to 1.906 ns, skew 0.328 ns
SRAM clock pins, after the tree and routed     pass: seven macros, one net each, arrivals within 0.2 ps
floorplan figures, TopMetal2                   pass: 2.5000:1, channels 20.16 um, tile 58.2%, no TopMetal2
spare cells                                    pass at both levels
views of both levels                           pass at slow, typical and fast
two abutted instances at 150 MHz               pass: setup +0.276 ns at slow, hold +0.438 ns at fast
stricter antenna deck                          pass: no gate over the kit's ratio
four-state reset, array test                   pass, on RTL, synthesis and stitched netlists
hand-off                                       pass; each SDC reads back with the 14 warnings on
                                               ``A_BIST_EN`` alone
each check on its bad input                    fails, as it must (15 cases, the clock pins among them)
scan shift, tile and top                       pass: 2 chains (557 flops at most) and 9 (996 at most),
                                               8,053 scan flops at the top, no wrong bit
mutant proofs                                  pass: four proofs, and their five seen variants fail
the whole top bench in four states             pass: every run of design.json and the jump cases
=============================================  =========================================================

The verdict lines of the run, in order:

.. code-block:: text

   SIGNOFF PASS wfg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS arauca_wfg: 31 passed; not applicable: frozen, rebuilt, faults
   ECO UNCHANGED PASS
   FLAT TIMING PASS
   CLOCK INSERTION PASS
   FLOORPLAN FIGURES PASS
   TOPMETAL2 PASS arauca_wfg: TopMetal2 shapes none; 0 TM2.bR violations
   VIEWS PASS
   ABUTMENT PASS
   ANTENNA PASS arauca_wfg: 0 gates over what may stand, 0 between 200 and 220
   CLOCK PINS PASS
   CHECKS PASS
   XRESET PASS (RTL, synthesis and stitched netlists of both levels), ARRAY PASS (both cases)
   HANDOFF PASS
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   FOUR STATE PASS

On the same build, ``signoff run signoff/wfg_tile.toml --release`` and ``signoff run
signoff/arauca_wfg.toml --release``, each with its own ``--out``, ended as below, with the lock and the
record passing. The top's mutants were caught by the design's own bench, 26 of 30 and 19 of 20, with the
survivors that ``tb/README.rst`` lists; the tile's 30 of 30 and 12 of 12.

.. code-block:: text

   SIGNOFF PASS wfg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS arauca_wfg: 31 passed; not applicable: frozen, rebuilt, faults

Two earlier attempts
--------------------

The same steps first ran at a9a3b30, which differs from the release in two files. Its top sign-off
failed the record check on the count of timed endpoints alone (28,625 against the 25,052 recorded
before the memory test), since the recording had renewed the figures of the checks that it ran and not
that of the constraint check; bddf85d records it. The second attempt, at bddf85d, signed both levels
off (``--release`` too: SIGNOFF PASS, 29 and 31 passed), and its hand-off check failed: the timer
warns once for each ``A_BIST_EN`` pin on each of the two exceptions when it reads the hand-off SDC
back (STA-1551), because the SRAM Liberty gives that pin no check arc. The exceptions still bound the
pins, which the timer then times as internal path endpoints (+2.14 and +2.18 ns flat at slow).
d8d40a3 lets the hand-off check count those warnings apart, and it still fails on any other. Every
other step of both attempts passed, with the layouts byte for byte those above.

The rows of ``signoff/pending`` are the project's own (the flow's correlation with sign-off on the top's
long nets, and the one gcell edge over its reserve after the tree) and name no check of the command.
Capture at the core clock, density rules and dynamic drop were not run. Power was analysed at 150 MHz
only.
