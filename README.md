# arauca-wfg

arauca-wfg is the coded-pulse waveform generator with per-element predistortion of a phased-array
ionospheric radar exciter, on IHP SG13G2 at 137.5 MHz, signed off at a 150 MHz grade. One instance drives 64 elements: four hardened
sample tiles (`wfg_tile`) each turn phase and envelope values into a corrected complex sample every cycle,
and the top (`arauca_wfg`) runs the pulse sequencer, carrier NCOs, envelope ramp, feeder, loopback
learner, APB registers and a memory test around seven SRAMs. Four instances abut on the exciter die and
share the array sync bus.

![arauca_wfg, routed](doc/images/arauca_wfg.png)

The routed instance: placed logic in light grey, the four tiles in slate, the SRAMs in brown and signal
wires on Metal2 in green, Metal3 in blue, Metal4 in red, Metal5 in purple and TopMetal1 in orange. Supply
straps and Metal1 are not drawn.

![arauca_wfg, filled corner](doc/images/arauca_wfg_fill.png)

The south-west corner of `u_tile0` in the filled instance, 80 x 40 um from (170, 0) um, with the output
strip below the tile: drawn shapes solid and density fill hatched, Activ in dark green, Metal2 in green,
Metal3 in blue and TopMetal1 in orange. Metal1, Metal4 and Metal5 are not drawn.

## Status

Release 3.1 is commit 111b607. It adds density fill at both levels, drawn by a stage after the final
one into each level's GDS by the kit's fill rules, and signs both levels off again on the filled GDS at
the 150 MHz grade (6.6667 ns), which covers the specification's 137.5 MHz. The tile fills Activ,
GatPoly and Metal1 to Metal4 and Metal5 between its straps in its lower 420 um, and the top fills the same
layers outside the tiles and SRAMs and TopMetal1 over the whole die (plan, section Fill). The
kit's density rules pass at both levels, but for the TopMetal rules that belong to the level above
(TopMetal1 and TopMetal2 at the tile, TopMetal2 at the top), which stand open in their own runs. The
RTL is release 3.0's. The tile's new abstract obstructs the Metal5 that its fill covers, so the top was
placed and routed again from the same synthesis and settings (run arauca_wfg-14). Release 3.0 stays
buildable at d8d40a3.

| target | limit | tile | instance |
|---|---|---|---|
| core clock, specification | 137.5 MHz (7.2727 ns) | covered by the grade | covered by the grade |
| core clock, 150 MHz grade, setup at slow | 6.6667 ns | +0.571 ns | +0.386 ns (flat through the tiles +0.386 ns) |
| hold at fast | 0.05 ns uncertainty | +0.056 ns | +0.027 ns (flat +0.027 ns) |
| the same with every fill piece tied to VSS: setup at slow, hold at fast | | +0.433 ns, +0.050 ns | +0.184 ns, +0.030 ns (flat +0.184 ns, +0.030 ns) |
| scan test at 25 MHz (shift mode), setup and hold | | +24.11 ns, +0.056 ns | +22.03 ns, +0.027 ns (flat) |
| samples a cycle (four tiles) | 4.0 | | 4.0 (bench workload at 6.6667 ns) |
| start latency | at most 22 cycles | | 20 cycles, every element and strap |
| sync pass-through | at most 3 cycles | | 2 cycles |
| clock insertion at every flop | at most 4.6 ns | | 1.563 to 1.839 ns (flat, 8,059 flops), 1.605 to 1.909 ns with the fill tied to VSS |
| clock skew | at most 0.7 ns | | 0.276 ns (flat), 0.304 ns with the fill tied to VSS |
| tile utilization | 58% (57.5 to 58.49%) | 58.2% | |
| outline | 2.5:1, channels at most 25 um | 576.00 x 574.56 um | 2,749.95 x 1,099.98 um, channels 20.16 um |
| static IR drop at slow, fed where the level above crosses | 1.5% a level | 0.094% (0.096% with the fill's bound) | 0.117% at the workload, 0.119% in a memory test |
| router DRC, DRC and LVS decks on the filled GDS | clean | clean | clean |
| density rules of the kit, global and in windows | pass | pass, but for TopMetal1 and TopMetal2 (level above) | pass, but for TopMetal2 (chip) |
| power at the workload, slow corner | 150 MHz: at most 81.9 mW | 16.55 mW (16.89 mW with the fill's bound) | 79.07 mW (79.20 mW with the fill's bound), memory test idle |
| global route after the tree | no overflow | none | one gcell edge one track over its reserve (open) |
| two abutted instances at 150 MHz | every corner | | setup +0.444 ns at slow, hold +0.386 ns at fast |

The figures are from the dev build of runs wfg_tile-13 (the tile is unchanged), arauca_wfg-14 and fill-01
(`signoff run`, `make checks`, `make density`, `make check-fill-bound`, the model's and the project's own
benches at 6.6667 ns), and the release run signoff-10 rebuilt them from an empty build folder.

The worst setup path at 150 MHz is, in the tile, a partial product of the complex multiply
(`in_coef_re[2]` to `u_cmul.i_re_low[23]`, +0.571 ns), and at the top a read of the descriptor table into
the sequencer's pin register (`u_desc_ram.u_macro` to `u_sequencer.desc_rdata[2]`, +0.386 ns flat), the
SRAM's access and a short wire. With the fill tied to VSS it is a table write into `u_coef_ram0`
(`u_apb.u_regs.tbl_wdata[10]` to its data pin, +0.184 ns flat).

Sign-off's extraction does not see fill, and the layout flow's does (runs fill-01 and signoff-10), so
the timing with the fill is bounded, not measured: every fill piece is written into a copy of the DEF as
a stripe of VSS, which the sign-off extraction then couples to each wire in full, at every corner.
Floating fill couples less. The bound adds 15.2% to the tile's total wire capacitance and 6.1% to the
top's own, and up to 45 fF on one net. The drop with the bound is the release's scaled by the bound's
power, since the fill carries no current.

Release 3.0 beside release 3.1:

| figure | release 3.0 (d8d40a3, runs wfg_tile-13, arauca_wfg-13) | release 3.1 (runs wfg_tile-13, arauca_wfg-14, fill-01) |
|---|---|---|
| density of the tile: Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2 | 34.6, 21.8, 27.2, 8.7, 11.0, 10.6, 18.6, 0, 0% | 35.8, 21.9, 47.6, 38.1, 38.4, 49.8, 43.2, 0, 0% |
| density of the instance: the same layers | 30.7, 19.5, 25.2, 11.4, 16.2, 15.1, 20.0, 16.2, 0% | 35.9, 19.8, 50.7, 43.7, 43.2, 48.9, 43.6, 43.5, 0% |
| setup at slow: tile, top, flat | +0.571, +0.418, +0.418 ns | +0.571, +0.386, +0.386 ns |
| the same with the fill tied to VSS | | +0.433, +0.184, +0.184 ns |
| hold at fast: tile, top, flat | +0.056, +0.030, +0.030 ns | +0.056, +0.027, +0.027 ns |
| the same with the fill tied to VSS | | +0.050, +0.030, +0.030 ns |
| power at slow, workload: instance, tile | 79.06, 16.55 mW | 79.07, 16.55 mW (with the fill's bound 79.20, 16.89 mW) |
| static drop at slow: tile, top | 0.09%, 0.10% | 0.094%, 0.117% at the workload, 0.119% in a memory test |
| DRC and LVS run times of the sign-off runs on the filled GDS: tile, top | not recorded | DRC 565 s, 2,626 s (main and extra rules), LVS 286 s, 1,107 s (run signoff-10, beside the density runs) |
| ECO rounds with empty lists | byte for byte the release | byte for byte the release, the filled GDS too |
| clock insertion and skew (flat) | 1.578 to 1.906 ns, 0.328 ns | 1.563 to 1.839 ns, 0.276 ns |
| two abutted instances: setup at slow, hold at fast | +0.276, +0.438 ns | +0.444, +0.386 ns |
| capture in scan mode at the core clock, fastest | not timed | 159.2 MHz (6.281 ns) |
| instance during a memory test, slow, 150 MHz | 109.7 mW with the tiles at their workload | 47.7 mW with the tiles at their idle 1.07 mW |
| hold buffers added by the hold round after the detailed route | none (the round did not run) | 4, at SRAM pins |

Cells are counted without fill, by `scripts/breakdown.py`. The two-instance margin fell at release 3.0
because power recovery on the global routes sized the sync bus's repeaters down, each port alone against
its budget; nothing of the memory test stands on those paths, and the new placement gives +0.444 ns (run
capture-01).

Open:

- The top's global route after the tree leaves one gcell edge one track over its reserve, with free
  tracks, at the north mouth of the south row's west gap, as at release 3.0 (runs arauca_wfg-13 and
  arauca_wfg-14). The detailed route is clean. Listed in `signoff/pending`.
- The kit's global TopMetal2 minimum (TM2.c, 25%) is the chip's, and the tile's TopMetal1 and TopMetal2
  minimums are the level above's. They fail in the density runs of their levels, where they stand in
  `signoff/pending`, and the integration notes say what the chip adds.
- Timing with the fill rests on a bound with the fill grounded, since sign-off's extraction does not
  see fill. The tile's bound has 0.43 ns of setup at slow left and the top's 0.18 ns.
- 234 of the 4,541 load pins on release 3.0's top nets over 500 um differ from sign-off's wire delay by
  more than 10%, since the two extractions build different RC networks for long wires. The comparison was
  not run again on release 3.1's top. Listed in `signoff/pending`.
- Three mutants of the top's draw survive with proofs from earlier releases, and the fourth, `u_mbist`'s
  broadcast address bit, now has its own proof (`make mutant-proofs`, tb/README.rst). The sign-off command
  still counts it as a survivor (26 of 30).
- `A_BIST_EN` is bounded by `set_max_delay` and `set_min_delay`; the timer warns that the pins are not
  valid endpoints (STA-1551) and times them as internal path endpoints. The hand-off check counts those
  14 warnings apart when it reads the hand-off SDC back; the chip's timer will print them too.
- The specification keeps two bounds on jumps and one rule for jumps by part of a frame, which the model
  enforces, and three equivalence proofs of `make mutant-equiv` end without an answer, as before.
- The locked cell limits (28,000 a tile and 32,000 at the top) are twice the requirements' estimates and
  bound the netlists from above only. Dynamic drop is not run, since no tool for it is installed here.
- The release 3.0 DRC and LVS run times were not recorded, so the table gives release 3.1's alone.

Release 3.0 stays buildable: `git checkout d8d40a3` in a fresh clone, then `make signoff` (run
signoff-09). Release 2.2 is commit 136ac44 (run signoff-08), release 2.1 commit 86299c6 (run
signoff-07), release 2.0 commit cf5ec53 (run signoff-06), release 1.3 commit 6fa7c83 (run signoff-05),
release 1.2 commit 79cdc37 (run signoff-04), release 1.1 commit b8baaa4 (run signoff-03) and release 1.0
commit 9f70dc0 (run signoff-02).

## Documents

- [Specification](doc/specification.rst): behaviour, timing at the ports, resets.
- [Interface](doc/interface.rst): ports and registers.
- [Plan](doc/plan.rst): floorplan, clocking, budgets and margins.
- [Integration notes](doc/integration.rst): what the chip needs to know.
- [Design review](doc/design_review.rst): the review's cases and the tests that cover them.
- [Runs](runs/): the table of runs and a record of each run that decided something.
- [Tools](tools/README.rst): the tools, their versions and which step each runs.

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3.11 with pytest, and
the IHP SG13G2 kit under `$PDK_ROOT`. Build output goes to `build/`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's unit tests, the bench with coverage and mutants at both levels, the whole top bench in
four states, the mutant proofs with their failing variants, the tile through global placement with the
floorplan check, equivalence of the tile's placed netlist with the RTL, the early sign-off of the placed
tile and of the top's synthesized netlist, and the four-instance array test.

| target | what it builds or checks |
|---|---|
| `make wfg_tile-gds wfg_tile-views` | the tile to GDS with its density fill (`final_filled.gds`), its LEF and Liberty views |
| `make arauca_wfg-gds` | the top to GDS with its density fill |
| `make wfg_tile-signoff`, `make arauca_wfg-signoff` | the full sign-off run of a level |
| `make wfg_tile-eco arauca_wfg-eco`, `make eco-signoff` | the ECO rounds from `eco/LEVEL.edits`, and their sign-off |
| `make checks TOP_ROUND=eco` | the project's checks on the top's ECO round (likewise `handoff`, `scan-shift`, `xreset-netlist`) |
| `make signoff` | every level from a clean checkout, the sign-off runs, the ECO rounds and the project's own checks |
| `make fourstate` | every run of the top bench in four states, failing on an unknown output |
| `make test-array` | four chained instances against the model |
| `make check-clock-pins` | both clock pins of every SRAM on one net with equal arrival, after the tree and routed |
| `make density` | the kit's density rules on each filled level, in a configuration of its own |
| `make check-fill-abutment` | the kit's deck across the shared edge of two filled instances |
| `make fill-extraction`, `make fill-bound check-fill-bound` | whether the extraction sees fill, and timing, power and drop with every fill piece tied to VSS |
| `make check-capture` | capture in scan mode at the core clock, and its fastest clock |
| `make arauca_wfg-test-power` | the top's power and drop during a memory test, with the tiles at their idle power |
| `make arauca_wfg-test-power` | power and static drop of the routed top during a memory test, from the bench's activity |
| `make xreset`, `make xreset-netlist` | four-state reset check on RTL and netlists |
| `make scan-shift LEVEL=...` | a pattern through every scan chain |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/`, checked |
| `make mutant-equiv`, `make mutant-proofs` | equivalence and SBY proofs of the mutants that no test at the ports sees |
| `make listed-misses` | the failing tests listed in `signoff/pending`, which must still fail |
| `make checks-broken` | each of the project's checks on a bad input, on which it must fail |

`python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/` from the reference model.
