signoff-11: make signoff at release 3.2, and the release runs
=============================================================

``make signoff`` ran in a fresh clone of commit d5d42be with an empty build folder, on 8 threads, from
01:20. It ended with exit status 0 at 03:30, after 7,817 seconds (130 minutes, with the dev build's own runs
beside it). It built the tile and the
top from ``rtl/`` at the 150 MHz grade (6.6667 ns), filled both, signed both off on the filled GDS, ran the
density rules of both levels beside the rest, bounded the timing with the fill, built both empty ECO
rounds and held them to their release, and ran every project check, the reset skew trials among them.
The synthesized netlists, DEFs, netlists and filled GDS of both levels are byte for byte those of the dev
build of runs wfg_tile-13 and arauca_wfg-15, on which ``runs/signoff.csv`` was recorded. The locked
limits were included, and ``../shared/lock`` did not stand beside the clone, so the lock check of
``make signoff``'s own runs reads N/A.

=============================================  =========================================================
step                                           result
=============================================  =========================================================
``signoff run signoff/wfg_tile.toml``          SIGNOFF PASS (28 passed, lock N/A), setup +0.571 ns, hold
                                               +0.056 ns, 16.55 mW; DRC 315 s and LVS 132 s on the
                                               filled GDS
``signoff run signoff/arauca_wfg.toml``        SIGNOFF PASS (30 passed, lock N/A), setup +0.354 ns, hold
                                               +0.030 ns, 79.41 mW, drop 0.092%; DRC 2,334 s (main and
                                               extra rules) and LVS 903 s on the filled GDS
density rules, beside the rest                 DENSITY PASS: both runs SIGNOFF PARTIAL with only the
                                               listed TopMetal rows open; top Activ 35.95%, Metal1 to
                                               Metal5 50.69 to 43.56%, TopMetal1 43.20%
timing with the fill tied to VSS               both levels' timing and power pass (9 checks each); flat
                                               setup +0.295 ns, hold +0.035 ns (shift +21.736 ns);
                                               insertion 1.671 to 2.165 ns, skew 0.495 ns; drop 0.096%
                                               (tile) and 0.092% (top), scaled
ECO rounds, both lists empty                   DEF, netlist, GDS and filled GDS equal the release's
flat timing, func and shift, slow, fast        pass: setup +0.354 ns, hold +0.030 ns (shift +22.190 ns)
clock insertion, 8,067 flops, slow             pass: 1.630 to 2.056 ns, skew 0.426 ns
floorplan figures, TopMetal2, spare cells      pass: no TopMetal2, 0 TM2.bR violations
views of both levels                           pass at slow, typical and fast
two abutted instances at 150 MHz               pass: setup +0.430 ns at slow, hold +0.498 ns at fast
stricter antenna deck                          pass: no gate over the kit's ratio
SRAM clock pins, after the tree and routed     pass
capture at the core clock                      pass: fastest 6.313 ns (158.4 MHz)
two abutted filled instances, kit's deck       pass: no marker within 20 um of the shared edge
four-state reset, reset skew, array test       pass, on RTL, synthesis and stitched netlists; the reset
                                               skew trials pass all 2,039 (210 s)
hand-off                                       pass; each SDC reads back with the 14 warnings on
                                               ``A_BIST_EN`` alone
each check on its bad input                    fails, as it must: views, abutment offset and skew,
                                               stricter antenna deck, hand-off, reset skew, capture,
                                               filled abutment, fill drop, flat timing, floorplan and
                                               ECO rounds
scan shift, tile and top                       pass, no wrong bit; the top's chains have 995 to 997
                                               flops and 94
mutant proofs, and the whole top bench in      pass: five proofs, and their six seen variants fail;
four states                                    every run of the top bench in four states
=============================================  =========================================================

On the dev build of the same layout (byte for byte, as above), ``signoff run signoff/wfg_tile.toml
--release`` and ``signoff run signoff/arauca_wfg.toml --release``, each with its own ``--out`` and with
the lock beside the checkout, ended as below.

.. code-block:: text

   SIGNOFF PASS wfg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS arauca_wfg: 31 passed; not applicable: frozen, rebuilt, faults

The top's mutants were caught by the design's own bench, 26 of 30 and 19 of 20, the same four and one
survivors as at release 3.1; the tile's 30 of 30 and 12 of 12. At the release the top's DRC leaves out
the kit's extra rules, since the top has over 10,000 cells, and took 884 s; ``make signoff``'s own top
run took them in, with the filler rules among them.
