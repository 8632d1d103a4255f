signoff-01: make signoff from an empty build folder
====================================================

``make signoff`` ran in a fresh checkout of commit 790af6c with an empty build folder, on 8 threads,
in 37 minutes of wall time with other runs beside it. It synthesized both levels, laid out the
tile, signed it off, extracted it for its views, laid out the top against those views, signed the top
off, wrote the views of both levels and ran every project check. This was the first run in which the
tile's views came from the sign-off command's own extraction, so the top was laid out against new tile
views, and its layout differs from run arauca_wfg-07's.

=========================================  ===========================================================
step                                       result
=========================================  ===========================================================
``signoff run signoff/wfg_tile.toml``      SIGNOFF PASS, setup +0.733 ns, hold +0.077 ns
``signoff run signoff/arauca_wfg.toml``    SIGNOFF FAIL on ``record`` alone, setup +0.951 ns, hold
                                           +0.071 ns
flat timing, func and shift, slow, fast    pass: setup +0.951 ns, hold +0.071 ns
clock insertion, 7,637 flops, slow         pass: 1.512 to 1.706 ns, skew 0.194 ns
floorplan figures, TopMetal2               pass
views, tile                                pass at slow, typical and fast
views, top                                 fail at slow: 10 figures over, typical and fast pass
two abutted instances                      pass: hold 0.163 ns at fast, setup 3.126 ns at slow
stricter antenna deck                      pass: no gate over the kit's ratio, 7 minutes on 2 threads
four-state reset, array test               pass
scan shift, tile                           pass
scan shift, top                            fail: the chain tracer stopped on chain 7
hand-off                                   pass
bad inputs                                 fail: the hand-off's ran before the hand-off existed
=========================================  ===========================================================

Four things failed, and each was mended at its cause:

* ``record``: the top's cell area (451,597 to 426,792 um2), wire length and longest ``set_max_delay``
  (7.27 to 47.27 ns, from the shift mode's reset bound of one 40 ns period) moved with run
  arauca_wfg-07's changes. A whole run with ``--record`` on the same layout then ended in SIGNOFF PASS
  and wrote ``runs/signoff.csv``.
* ``check-views`` at the top's slow corner: ten hold figures of APB inputs lay 5.3 to 6.1 ps above the
  flat timing, against an allowance of 5 ps.

  .. code-block:: text

     over: apb_wdata[11] hold_fall: view -98.0 ps, layout -103.8 ps, +5.8 ps

  Each of these inputs passes a hold mux whose enable and its complement come from one net. The view
  writer timed those two inputs as switching together, which gave the mux's output a faster early
  slew (80.0 ps) than any single arc (93.1 ps, as the flat timing reads it). The views hook now turns
  that joint timing off. The tile's views came out byte for byte the same, and the top's gap fell to
  0.15 ps at every corner.
* Scan shift at the top: the repair had swapped the two inputs of ``u_tile3.scan_gate_scan_in_1``, and
  the tracer followed only input A. It now follows either input of the tiles' scan gates, and all nine
  chains shift with no wrong bit.
* ``make broken-handoff`` ran ahead of ``make handoff`` and found no abstract to plant faults in. The
  hand-off now comes first.

The global route of the top ended 3 tracks over after the tree and 4 before it, at the corners of the
SRAMs, and the detailed route was clean. The top placed 25,280 cells, 851 of them hold buffers.
