signoff-10: make signoff at release 3.1, and the release runs
=============================================================

``make signoff`` ran in a fresh clone of commit 111b607 with an empty build folder, on 8 threads, from
12:51. It ended with exit status 0 at 15:30, after 9,538 seconds (159 minutes, with both release runs
beside it). It built the tile and the top from ``rtl/`` at the 150 MHz grade (6.6667 ns), filled both,
signed both off on the filled GDS, ran the density rules of both levels beside the rest, bounded the
timing with the fill, built both empty ECO rounds and held them to their release, and ran every project
check. The synthesized netlists, DEFs and GDS of both levels, the filled ones too, are byte for byte
those of the dev build of runs wfg_tile-13, arauca_wfg-14 and fill-01, on which ``runs/signoff.csv``
was recorded. The locked limits were included, and ``../shared/lock`` stood beside the clone for the
release runs alone, so the lock check of ``make signoff``'s own runs reads N/A.

=============================================  =========================================================
step                                           result
=============================================  =========================================================
``signoff run signoff/wfg_tile.toml``          SIGNOFF PASS (28 passed, lock N/A), setup +0.571 ns, hold
                                               +0.056 ns, 16.55 mW; DRC 565 s and LVS 286 s on the
                                               filled GDS
``signoff run signoff/arauca_wfg.toml``        SIGNOFF PASS (30 passed, lock N/A), setup +0.386 ns, hold
                                               +0.027 ns, 79.07 mW, drop 0.117%; DRC 2,626 s (main and
                                               extra rules) and LVS 1,107 s on the filled GDS
density rules, beside the rest                 DENSITY PASS: both runs SIGNOFF PARTIAL with only the
                                               listed TopMetal rows open (tile 274 s, top 1,625 s)
fill and extraction                            sign-off's extraction unchanged by 64,468 FILLS; the
                                               flow's +9.9%
timing with the fill tied to VSS               both levels' timing and power pass (9 checks each); flat
                                               setup +0.184 ns, hold +0.030 ns (shift +21.589 ns);
                                               insertion 1.605 to 1.909 ns, skew 0.304 ns; drop 0.096%
                                               (tile) and 0.117% (top), scaled
ECO rounds, both lists empty                   DEF, netlist, GDS and filled GDS equal the release's
flat timing, func and shift, slow, fast        pass: setup +0.386 ns, hold +0.027 ns (shift +22.028 ns)
clock insertion, 8,059 flops, slow             pass: 1.563 to 1.839 ns, skew 0.276 ns
floorplan figures, TopMetal2, spare cells      pass: no TopMetal2, 0 TM2.bR violations
views of both levels                           pass at slow, typical and fast
two abutted instances at 150 MHz               pass: setup +0.444 ns at slow, hold +0.386 ns at fast
stricter antenna deck                          pass: no gate over the kit's ratio
SRAM clock pins, after the tree and routed     pass
capture at the core clock                      pass: fastest 6.281 ns (159.2 MHz)
two abutted filled instances, kit's deck       pass: no marker within 20 um of the shared edge
four-state reset, array test                   pass, on RTL, synthesis and stitched netlists
hand-off                                       pass; the hand-off GDS is the filled one, and each SDC
                                               reads back with the 14 warnings on ``A_BIST_EN`` alone
each check on its bad input                    fails, as it must: 18 cases, the capture check, the
                                               abutted filled instances without the edge margin and the
                                               drop with a bound of twenty times the power among them
scan shift, tile and top                       pass, no wrong bit
mutant proofs, and the whole top bench in      pass: five proofs, the new ``mbist_address_idle``
                                               among them, and their six seen variants fail;
                                               every run of the top bench in four states
four states
=============================================  =========================================================

On the same build, ``signoff run signoff/wfg_tile.toml --release`` and ``signoff run
signoff/arauca_wfg.toml --release``, each with its own ``--out`` and with the lock beside the clone,
ended as below. The top's mutants were caught by the design's own bench, 26 of 30 and 19 of 20; the
tile's 30 of 30 and 12 of 12.

.. code-block:: text

   SIGNOFF PASS wfg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS arauca_wfg: 31 passed; not applicable: frozen, rebuilt, faults

At the release the top's DRC leaves out the kit's extra rules, since the top has over 10,000 cells, and
took 1,061 s; ``make signoff``'s own top run took them in, with the filler rules among them.

Two earlier attempts
--------------------

The run first started at 50b55b8 and then at 5276b9c, and was stopped each time, after 5 and 22
minutes, when the dev build showed faults in the scripts that it would have reached: the bound's flat check read no folder for
a level's extraction and passed a level whose report was missing (5276b9c mends both), and the top's
first sign-off on the filled GDS found three TopMetal1 fill boxes 3 um rule apart (111b607 mends it,
run fill-01). Neither attempt reached a verdict of the sign-off command.
