signoff-08: make signoff at release 2.2, and the release runs
=============================================================

``make signoff`` ran in a fresh clone of commit 136ac44 with an empty build folder, on 8 threads, with
the locked limits beside the clone. It ended with exit status 0 after 5,926 seconds (99 minutes). It built
the tile and the top from ``rtl/`` with ``clk_core`` at the 150 MHz grade (6.6667 ns) and signed both off,
built both empty ECO rounds and held them to their release, and ran every project check. The synthesized
netlist, DEF, netlist, GDS and views of both levels are byte for byte those of the dev build of runs
wfg_tile-13 and arauca_wfg-12, on which ``runs/signoff.csv`` was recorded.

=============================================  =========================================================
step                                           result
=============================================  =========================================================
``signoff run signoff/wfg_tile.toml``          SIGNOFF PASS (29 passed), setup +0.571 ns, hold +0.056 ns,
                                               16.55 mW, record within its tolerances
``signoff run signoff/arauca_wfg.toml``        SIGNOFF PASS (31 passed), setup +0.462 ns, hold +0.050 ns,
                                               79.06 mW, record within its tolerances
ECO rounds, both lists empty                   DEF, netlist and GDS equal the release's at both levels
flat timing, func and shift, slow, fast        pass: setup +0.436 ns, hold +0.050 ns (shift +22.248 ns)
clock insertion, 7,775 flops, slow             pass: 1.564 to 1.960 ns, skew 0.395 ns
floorplan figures, TopMetal2                   pass: 2.5000:1, channels 20.16 um, tile 58.2%, no TopMetal2
spare cells                                    pass at both levels
views of both levels                           pass at slow, typical and fast
two abutted instances at 150 MHz               pass: setup +0.793 ns at slow, hold +0.349 ns at fast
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
   FLAT TIMING PASS
   CLOCK INSERTION PASS
   FLOORPLAN FIGURES PASS
   TOPMETAL2 PASS arauca_wfg: TopMetal2 shapes none; 0 TM2.bR violations
   VIEWS PASS
   ABUTMENT PASS
   ANTENNA PASS arauca_wfg: 0 gates over what may stand, 0 between 200 and 220
   CHECKS PASS
   HANDOFF PASS
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   FOUR STATE PASS

Then, on the same build, ``signoff run signoff/wfg_tile.toml --release -j 4`` and ``signoff run
signoff/arauca_wfg.toml --release -j 8``, each with its own ``--out``, ended as below, with the lock and
the record passing. The mutants were caught by the design's own bench: 30 of 30 and 12 of 12 in the tile and
27 of 30 and 19 of 20 at the top, the figures of release 2.1.

.. code-block:: text

   SIGNOFF PASS wfg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS arauca_wfg: 31 passed; not applicable: frozen, rebuilt, faults

Two mutants had survived
------------------------

The same steps first ran at commit b1a81a0, which differs from the release only in the vectors of
``reset_apb`` and ``status``. Everything passed as above (make signoff in 4,544 s, exit 0, the same
layouts byte for byte, both release runs SIGNOFF PASS), but the top's draw left two survivors that
release 2.1's vectors had caught: 26 of 30 (all) and 18 of 20 (control).

====================================================  =============  ===========================
mutant (sign-off's words)                             caught in 2.1  lost because
====================================================  =============  ===========================
``u_sequencer.start`` stuck at 0 in                   ``status``     the reads stepped over no
``start ? next_index : cur_index``                                   start's cycle
(``st_desc_index``)
the value after ``ACCESS_TABLE: begin`` inverted, in  ``reset_apb``  each cut access met the end
the logic of ``u_apb.u_regs.abandoned``                              of its wait in the same
                                                                     parity
====================================================  =============  ===========================

At 150 MHz a ``clk_apb`` period is exactly three core cycles, so the phase between the clocks no
longer moves. ``status`` read DESC_INDEX once a pulse at a cycle stepped by one against starts 96
cycles apart, which the ``clk_apb`` edge then rounds to the same three positions. The mutant of
``abandoned`` toggles the flag in every cycle that the next access waits, so it shows only when the
cut access ends an even number of cycles after that access reaches the core. Both mutants were written
by hand into copies of the RTL and run on the old and the new vectors with the simulator: release 2.1's
vectors at 7.2727 ns fail on them (``status`` 4 mismatches, ``reset_apb`` 3), the vectors of b1a81a0 at
6.6667 ns pass on both. Commit 136ac44 steps ``status``'s pulses by 97 cycles and cuts each of
``reset_apb``'s table accesses twice, behind pulses of 1,000 and 1,001 cycles. The bench then fails on
both mutants (6 and 3 mismatches) and passes on the RTL, and ``signoff run signoff/arauca_wfg.toml
--only design,bench,coverage,mutants -j 6`` gave 27 of 30 and 19 of 20, with the survivors of release
2.1, each of which has a proof (``tb/README.rst``).

The row of ``signoff/pending`` is the project's own (the flow's correlation with sign-off on the top's
long nets) and names no check of the command.

Capture at the core clock, density rules and dynamic drop were not run. Power was analysed at 150 MHz
only.
