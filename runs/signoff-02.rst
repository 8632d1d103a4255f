signoff-02: make signoff at release 1.0, and the release runs
==============================================================

``make signoff`` ran in a fresh clone of commit 9f70dc0 with an empty build folder, on 8 threads. It
ended with exit status 0 after 2,566 seconds (43 minutes). Every level was built from its RTL, both
whole sign-off runs ended in SIGNOFF PASS, and every project check passed, each bad input failing as it
must. The layouts of both levels are byte for byte those of run signoff-01 and of a second clean run at
commit 12cdf9b, which also ended with exit status 0. The bench changes since signoff-01 touch no
layout.

=========================================  =============================================================
step                                       result
=========================================  =============================================================
``signoff run signoff/wfg_tile.toml``      SIGNOFF PASS (29 passed), setup +0.733 ns, hold +0.077 ns
``signoff run signoff/arauca_wfg.toml``    SIGNOFF PASS (31 passed), setup +0.951 ns, hold +0.071 ns,
                                           record within 2% of ``runs/signoff.csv``
views of both levels                       written from the sign-off export and extraction
flat timing, func and shift, slow, fast    pass: setup +0.951 ns, hold +0.071 ns
clock insertion, 7,637 flops, slow         pass: 1.512 to 1.706 ns, skew 0.194 ns
floorplan figures, TopMetal2               pass: 2.5000:1, channels 20.16 um, tile 56.1%, no TopMetal2
views, top and tile                        pass at slow, typical and fast (1,709 and 763 figures)
two abutted instances                      pass: setup +3.126 ns at slow, hold +0.163 ns at fast
stricter antenna deck                      pass: no gate over the kit's ratio
four-state reset, array test               pass
hand-off, built and checked                pass, SDC read back: setup +0.951 ns at slow, hold +0.071 ns
                                           at fast
each check on its bad input                fails, as it must
scan shift, tile and top                   pass: 2 and 9 chains, no wrong bit
=========================================  =============================================================

Then, on the same build, ``signoff run signoff/wfg_tile.toml --release`` and ``signoff run
signoff/arauca_wfg.toml --release`` both ended in SIGNOFF PASS (29 and 31 passed). The top's mutant
check leaves four survivors in its draw: ``u_sync.cmd`` without reset, proved equivalent
(``make mutant-equiv-sync_cmd_reset``), and three for which the equivalence checker gave no answer
(``tb/README.rst``). The tile's draw has none.

Its figures: 25,280 cells at the top (851 hold buffers), 426,792 um2 of cells, 89.0 mW at the workload,
static drop 0.091% at both levels, global route 3 tracks over after the tree.
