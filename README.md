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

## Status

Release 3.0 is commit d8d40a3. It adds a memory built-in self-test of the seven SRAMs: one controller
in the control band runs March C- on a solid and a checkerboard background, plus an element that writes
through half masks, through each macro's own BIST port at the core clock, in 5,639 cycles (37.6 us at
150 MHz), and a collar at each macro builds its data and compares what the registers at its pins read.
Three registers over APB start a test and give its result (specification, section Memory test). The
tiles, the datapath, the sample ports and the sync bus are those of release 2.2, and the instance is
signed off again at the 150 MHz grade (6.6667 ns), which covers the specification's 137.5 MHz. The
design review's six findings on the test (MB-1 to MB-6) each have their run (doc/design_review.rst).
Release 2.2 stays buildable at 136ac44.

| target | limit | tile | instance |
|---|---|---|---|
| core clock, specification | 137.5 MHz (7.2727 ns) | covered by the grade | covered by the grade |
| core clock, 150 MHz grade, setup at slow | 6.6667 ns | +0.571 ns | +0.418 ns (flat through the tiles +0.418 ns) |
| hold at fast | 0.05 ns uncertainty | +0.056 ns | +0.030 ns (flat +0.030 ns) |
| scan test at 25 MHz (shift mode), setup and hold | | +24.11 ns, +0.056 ns | +22.00 ns, +0.030 ns (flat) |
| samples a cycle (four tiles) | 4.0 | | 4.0 (bench workload at 6.6667 ns) |
| start latency | at most 22 cycles | | 20 cycles, every element and strap |
| sync pass-through | at most 3 cycles | | 2 cycles |
| clock insertion at every flop | at most 4.6 ns | | 1.578 to 1.906 ns (flat, 8,059 flops) |
| clock skew | at most 0.7 ns | | 0.328 ns (flat) |
| tile utilization | 58% (57.5 to 58.49%) | 58.2% | |
| outline | 2.5:1, channels at most 25 um | 576.00 x 574.56 um | 2,749.95 x 1,099.98 um, channels 20.16 um |
| static IR drop at slow, fed where the level above crosses | 1.5% a level | 0.09% | 0.10% at the workload, 0.098% in a memory test |
| router DRC, DRC and LVS decks | clean | clean | clean |
| power at the workload, slow corner | 150 MHz: at most 81.9 mW | 16.55 mW | 79.06 mW, memory test idle |
| global route after the tree | no overflow | none | one gcell edge one track over its reserve (open) |
| two abutted instances at 150 MHz | every corner | | setup +0.276 ns at slow, hold +0.438 ns at fast |

The figures are from the dev build of runs wfg_tile-13 (the tile is unchanged) and arauca_wfg-13
(`signoff run`, `make checks`, the model's and the project's own benches at 6.6667 ns), and the
release run signoff-09 rebuilt them from an empty build folder.

The worst setup path at 150 MHz is, in the tile, a partial product of the complex multiply
(`in_coef_re[2]` to `u_cmul.i_re_low[23]`, +0.571 ns), and at the top a read of the reference delay line
into the learner's pin register (`u_refdly_ram.u_macro` to `u_learner.reference_i[2]`, +0.418 ns flat),
the SRAM's 5.2 ns access and a short wire.

Release 2.2 beside release 3.0:

| figure | release 2.2 (136ac44, runs wfg_tile-13, arauca_wfg-12) | release 3.0 (runs wfg_tile-13, arauca_wfg-13) |
|---|---|---|
| setup at slow: tile, top, flat | +0.571, +0.462, +0.436 ns | +0.571, +0.418, +0.418 ns |
| hold at fast: tile, top, flat | +0.056, +0.050, +0.050 ns | +0.056, +0.030, +0.030 ns |
| power at slow, workload: instance, tile, top's own | 79.06, 16.55, 12.87 mW | 79.06, 16.55, 12.88 mW |
| top's own power at the workload: clock tree, registers, logic, buffers, SRAMs | 3.18, 5.79, 0.24, 0.44, 3.01 mW | 3.16, 5.78, 0.25, 0.49, 3.01 mW |
| the memory test's own power at the workload (idle) | | 0.07 mW |
| top's own power during a memory test, slow, 150 MHz (SRAMs) | | 43.5 mW (28.8 mW); the tiles are idle |
| top: cells placed (logic, registers, clock tree, timing, hold, repair buffers) | 22,949 (11,742, 3,317, 882, 2,757, 153, 459) | 24,293 (12,767, 3,601, 990, 3,042, 262, 699) |
| top: scan-enable and reset tree buffers, port buffers | 532, 486, 389 | 574, 523, 389 |
| the memory test's cells (registers, clock gates, logic, buffers) | | 1,753 (275, 8, 749, 721), 32,197 um2, 1.5% of the top's area |
| hold buffers at the top: SRAM pins, sample outputs, other | 114, 24, 15 | 256 (120 of them at BIST pins), 0, 6 |
| clock insertion and skew (flat) | 1.564 to 1.960 ns, 0.395 ns | 1.578 to 1.906 ns, 0.328 ns |
| global route after the tree: tile, top | none, none | none, 1 edge one track over |
| two abutted instances: setup at slow, hold at fast | +0.793, +0.349 ns | +0.276, +0.438 ns |
| flow against sign-off: long-net load pins outside 10% (top) | 287 of 4,100 | 234 of 4,541 |
| mutants caught, top: all, control | 27 of 30, 19 of 20 | 26 of 30, 19 of 20 (a new draw) |
| coverage of the top's RTL by the design's bench: lines, branches | passed (bar 90%) | 100%, 100% |
| bench runs | 12 | 12 (the three strap sets joined into one run), with 37 memory tests and 34 planted faults |

Cells are counted without fill, by `scripts/breakdown.py`, and the memory test's by its `--unit`
option. The 24 hold buffers of release 2.2's sample outputs came from the hold round after the detailed
route, which two SRAM pins 4 ps under its margin had started and which then padded every end under its
own target; release 3.0's routed hold slack is 31 ps and the round does not run (run arauca_wfg-13).

Open:

- The top's global route after the tree leaves one gcell edge one track over its reserve, with free
  tracks, at the north mouth of the south row's west gap. The memory test fills the feeder and control
  bands about 5 points more, and of nine placements tried, the best left one edge (run arauca_wfg-13).
  The detailed route is clean. Listed in `signoff/pending`.
- 234 of the 4,541 load pins on the top's nets over 500 um differ from sign-off's wire delay by more
  than 10%, since the two extractions build different RC networks for long wires. The flow's worst
  setup and hold lie within 0.016 and 0.001 ns of sign-off's. Listed in `signoff/pending`.
- Four mutants of release 3.0's top draw survive. Three have proofs from earlier releases; the fourth,
  `u_mbist`'s broadcast address bit set while no March runs, changes only an idle macro's BIST pins, and
  neither a test nor a proof settles it (tb/README.rst).
- `A_BIST_EN` is bounded by `set_max_delay` and `set_min_delay`; the timer warns that the pins are not
  valid endpoints (STA-1551) and times them as internal path endpoints (+2.14 ns, +2.18 ns). The
  hand-off check counts those 14 warnings apart when it reads the hand-off SDC back; the chip's timer
  will print them too.
- The model leaves the cycles of a test's start open by the window in which the core takes the APB
  write (about ten cycles), so a test's length is checked by BUSY and DONE reads around it, not to the
  cycle; the RTL's length was seen exactly in a directed simulation that is not part of the bench.
- The hold round after the detailed route pads beyond the ends that miss its margin; it did not run in
  this release.
- The specification keeps two bounds on jumps and one rule for jumps by part of a frame, which the model
  enforces, and three equivalence proofs of `make mutant-equiv` end without an answer, as before.
- The locked cell limits (28,000 a tile and 32,000 at the top) are twice the requirements' estimates and
  bound the netlists from above only. Capture at the core clock, density rules and dynamic drop were not
  run.

Release 2.2 stays buildable: `git checkout 136ac44` in a fresh clone, then `make signoff` (run
signoff-08). Release 2.1 is commit 86299c6 (run signoff-07), release 2.0 commit cf5ec53 (run
signoff-06), release 1.3 commit 6fa7c83 (run signoff-05), release 1.2 commit 79cdc37 (run signoff-04),
release 1.1 commit b8baaa4 (run signoff-03) and release 1.0 commit 9f70dc0 (run signoff-02).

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
| `make wfg_tile-gds wfg_tile-views` | the tile to GDS, its LEF and Liberty views |
| `make arauca_wfg-gds` | the top to GDS |
| `make wfg_tile-signoff`, `make arauca_wfg-signoff` | the full sign-off run of a level |
| `make wfg_tile-eco arauca_wfg-eco`, `make eco-signoff` | the ECO rounds from `eco/LEVEL.edits`, and their sign-off |
| `make checks TOP_ROUND=eco` | the project's checks on the top's ECO round (likewise `handoff`, `scan-shift`, `xreset-netlist`) |
| `make signoff` | every level from a clean checkout, the sign-off runs, the ECO rounds and the project's own checks |
| `make fourstate` | every run of the top bench in four states, failing on an unknown output |
| `make test-array` | four chained instances against the model |
| `make check-clock-pins` | both clock pins of every SRAM on one net with equal arrival, after the tree and routed |
| `make arauca_wfg-test-power` | power and static drop of the routed top during a memory test, from the bench's activity |
| `make xreset`, `make xreset-netlist` | four-state reset check on RTL and netlists |
| `make scan-shift LEVEL=...` | a pattern through every scan chain |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/`, checked |
| `make mutant-equiv`, `make mutant-proofs` | equivalence and SBY proofs of the mutants that no test at the ports sees |
| `make listed-misses` | the failing tests listed in `signoff/pending`, which must still fail |
| `make checks-broken` | each of the project's checks on a bad input, on which it must fail |

`python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/` from the reference model.
