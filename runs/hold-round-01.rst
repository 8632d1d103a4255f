hold-round-01: the routed hold round pads only the ends that miss its margin
============================================================================

After the detailed route the top repairs timing again on its extracted wires
(``tools/hooks/routed.tcl``, where the settings set ``routed_repair``). Setup and the limits are
repaired first on the slow corner's rules, and hold then gets a round of its own on the fast corner's,
against ``routed_hold_margin`` (0.02 ns at the top). The earlier hold repairs of the flow pad only the
ends that miss their margin. The routed round did not, so once one end had started it, it padded every
end under the repair's own target. At release 2.2 two SRAM data pins that met hold by 4 ps started the
round, and it added 69 buffers, 24 of them on the sample outputs (runs arauca_wfg-12 and
arauca_wfg-13).

Fix
---

The round now hands its hold repair the same missed-only option that the earlier hold repairs take. It
is one added line in the hook. The settings and the flow scripts are unchanged.

Runs
----

We cloned the repository at release 2.2 (commit 136ac44) into a scratch folder, with its own build
folder, and built with ``make THREADS=4`` up to the top's antenna stage: ``make wfg_tile-views`` (with
the sign-off command's parasitics check for the tile's views) and ``make build/arauca_wfg/antenna.odb``.
Both levels got there in 4.4 minutes. The top's route stage then ran twice from that ``antenna.odb``.
The first run used release 2.2's hooks (``make build/arauca_wfg/route.odb``). The second used the same
make rule, with ``route.odb`` removed and the layout command pointed at a hooks folder that held the
mended ``routed.tcl`` beside release 2.2's other hooks. The stage's stamp was the same for both, and
the two logs agree line for line up to the hold round, run times aside.

The first run gave release 2.2's layout back, with 22,949 placed cells and 153 hold buffers (114 at SRAM
pins, 24 at the sample outputs, 15 elsewhere), as run arauca_wfg-12 counted them. Its round started at
+0.004 ns on two endpoints and ended at +0.056 ns. With the mend the round padded those two endpoints
alone, ``u_code_ram`` ``A_DIN[4]`` with two buffers and ``u_desc_ram`` ``A_DIN[4]`` with one, and ended
at +0.025 ns. The stage's ``route.rpt`` of each run:

.. code-block:: text

   release 2.2 hook   corner slow: setup 0.493, hold 0.209
                      corner fast: setup 2.032, hold 0.056

   mended hook        corner slow: setup 0.493, hold 0.069
                      corner fast: setup 2.032, hold 0.024

Hold buffers were counted with ``scripts/breakdown.py``'s classes, as those in ``route.def`` that
``antenna.def`` does not hold.

===================================================  =========================  =========================
figure                                               release 2.2 hook           mended hook
===================================================  =========================  =========================
hold buffers added by the round                      69                         3
... in front of SRAM pins                            31                         3
... in front of sample outputs                       24                         0
... other (11 scan data pins, 2 on ``scan_out[3]``,  14                         0
1 flop data pin)
cells resized by the round                           4                          0
hold buffers on the routed top: SRAM pins, sample    114, 24, 15                86, 0, 1
outputs, other
placed cells, design area                            22,949, 2,153,002 um2      22,883, 2,152,508 um2
hold at fast, setup at slow (``route.rpt``)          +0.056 ns, +0.493 ns       +0.024 ns, +0.493 ns
router and antenna violations                        0, 0                       0, 0
route stage, wall time (make)                        129 s                      135 s
detailed route, hold round (wall)                    96.4 s, 2.9 s              94.1 s, 2.9 s
===================================================  =========================  =========================

The round itself costs the same either way, and the stages differ by the shared machine's noise. The
routed hold slack at fast now sits 4 ps over the round's margin, where release 2.2's padding had left
it 36 ps over. Setup at slow does not move.

Release 3.0 was checked the same way (commit d8d40a3, built to its route stage in a second scratch
clone). Its routed hold slack is +0.031 ns, the round finds no end under the margin, and the route
stage's ``route.def`` and ``route.v`` are byte for byte the same with either hook.

Not run
-------

Fill, the final stage, the sign-off command, ``make checks`` and the flat timing were not run on either
route of release 2.2, so the mended round's hold at sign-off is not measured. At release 3.0 the route
stage reads +0.031 ns and sign-off +0.030 ns (run arauca_wfg-13), so we expect sign-off near +0.024 ns
here. The tile's settings do not set ``routed_repair``, so the mend does not reach it.
