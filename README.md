# arauca-wfg

arauca-wfg is the coded-pulse waveform generator with per-element predistortion of a phased-array
ionospheric radar exciter, on IHP SG13G2 at 137.5 MHz, signed off at a 150 MHz grade. One instance drives 64 elements: four hardened
sample tiles (`wfg_tile`) each turn phase and envelope values into a corrected complex sample every cycle,
and the top (`arauca_wfg`) runs the pulse sequencer, carrier NCOs, envelope ramp, feeder, loopback
learner and APB registers around seven SRAMs. Four instances abut on the exciter die and share the array
sync bus.

![arauca_wfg, routed](doc/images/arauca_wfg.png)

The routed instance: placed logic in light grey, the four tiles in slate, the SRAMs in brown and signal
wires on Metal2 in green, Metal3 in blue, Metal4 in red, Metal5 in purple and TopMetal1 in orange. Supply
straps and Metal1 are not drawn.

## Status

Release 2.2 is commit 136ac44. It adds a 150 MHz speed grade: the same design, closed and signed off at
both levels with `clk_core` at 6.6667 ns (9.375 MS/s an element), which covers the specification's
137.5 MHz. Function, RTL, ports, tiles, SRAMs and testbench are those of release 2.1, and the reference
model and the bench's vectors take the period from `design.json`. Two scenarios were reshaped so that
their events still move against `clk_apb` at the grade (run signoff-08). Timed at 150 MHz, release 2.1's layouts met by 2 ps in the
tile and missed by 0.192 ns at the top, on 17 register read-back, SRAM write and feeder paths whose cells
its power recovery had sized down for 7.2727 ns. Laid out at the grade, repair keeps them sized, and a
density screen at `u_steer_ram`'s south-east corner, where the global route had left six edges over its
reserve, clears the overflow. No RTL change was needed. Runs arauca_wfg-12 and wfg_tile-13 give the
causes and figures. Release 2.1 stays buildable at 86299c6, release 2.0 at cf5ec53.

| target | limit | tile | instance |
|---|---|---|---|
| core clock, specification | 137.5 MHz (7.2727 ns) | covered by the grade | covered by the grade |
| core clock, 150 MHz grade, setup at slow | 6.6667 ns, release aim +0.333 ns (5%) | +0.571 ns | +0.462 ns (flat through the tiles +0.436 ns) |
| hold at fast | 0.05 ns uncertainty | +0.056 ns | +0.050 ns (flat +0.050 ns) |
| scan test at 25 MHz (shift mode), setup and hold | | +24.11 ns, +0.056 ns | +22.25 ns, +0.050 ns (flat) |
| samples a cycle (four tiles) | 4.0 | | 4.0 (bench workload at 6.6667 ns) |
| start latency | at most 22 cycles | | 20 cycles, every element and strap |
| sync pass-through | at most 3 cycles | | 2 cycles |
| clock insertion at every flop | at most 4.6 ns | | 1.564 to 1.960 ns (flat) |
| clock skew | at most 0.7 ns | | 0.395 ns (flat) |
| tile utilization | 58% (57.5 to 58.49%) | 58.2% | |
| outline | 2.5:1, channels at most 25 um | 576.00 x 574.56 um | 2,749.95 x 1,099.98 um, channels 20.16 um |
| static IR drop at slow, fed where the level above crosses | 1.5% a level | 0.09% | 0.10% |
| router DRC, DRC and LVS decks | clean | clean | clean |
| cells | 14,000 a tile, 16,000 top | 12,513 placed | 22,949 placed |
| power at the workload, slow corner | 150 MHz: at most 81.9 mW | 16.55 mW | 79.06 mW |
| global route after the tree | no overflow | none | none |

The figures are from the dev build of runs wfg_tile-13 and arauca_wfg-12 (`signoff run --record` at
both levels, `make checks`, the model's and the project's own benches at 6.6667 ns).

The worst setup path at 150 MHz is, in the tile, a partial product of the complex multiply
(`in_coef_re[2]` to `u_cmul.i_re_low[23]`, +0.571 ns), and at the top the loopback input into the learner
(`lb_q[3]` to `u_learner.loop_q[3]`, +0.462 ns, +0.436 ns flat), which its fixed 3.6 ns budget binds. With
the same layouts the tile would stop meeting setup at 6.096 ns (164 MHz) and the instance at 6.231 ns
(160 MHz). A next grade is limited at the top by the fixed port budgets and the SRAMs' access and setup
times (a `u_code_ram` read into the sequencer +0.531 ns, the write paths into `u_coef_ram0` +0.538 ns),
and in the tile by the CORDIC's stage pairs and the multiplier's partial products.

Release 2.1 beside release 2.2:

| figure | release 2.1 (86299c6, runs wfg_tile-12, arauca_wfg-11) | release 2.2 (runs wfg_tile-13, arauca_wfg-12) |
|---|---|---|
| core period | 7.2727 ns (137.5 MHz) | 6.6667 ns (150 MHz) |
| setup at slow: tile, top, flat | +0.608, +0.414, +0.414 ns | +0.571, +0.462, +0.436 ns |
| hold at fast: tile, top, flat | +0.060, +0.027, +0.027 ns | +0.056, +0.050, +0.050 ns |
| power at slow: instance, tile, top's own | 71.51, 14.85, 12.12 mW | 79.06, 16.55, 12.87 mW |
| tile power: clock tree, registers, logic, buffers (timing, hold, repair) | 1.62, 8.00, 4.26, 0.80 mW | 1.95, 8.76, 4.87, 0.78 mW |
| top's own power: clock tree, registers, logic, buffers, SRAMs | 3.00, 5.41, 0.23, 0.36, 2.91 mW | 3.18, 5.79, 0.24, 0.44, 3.01 mW |
| energy a sample (instance power over four samples a cycle) | 130.0 pJ | 131.8 pJ |
| tile: cells placed (logic, registers, clock tree, timing, hold, repair buffers) | 12,398 (9,465, 1,113, 205, 520, 59, 161) | 12,513 (9,748, 1,113, 214, 422, 15, 158) |
| top: cells placed (logic, registers, clock tree, timing, hold, repair buffers) | 22,494 (11,541, 3,317, 903, 2,485, 75, 544) | 22,949 (11,742, 3,317, 882, 2,757, 153, 459) |
| top: scan-enable and reset tree buffers, port buffers | 535, 475, 389 | 532, 486, 389 |
| clock insertion and skew (flat) | 1.676 to 1.916 ns, 0.240 ns | 1.564 to 1.960 ns, 0.395 ns |
| tile utilization and outline | 57.9%, 573.60 x 574.56 um | 58.2%, 576.00 x 574.56 um |
| global route after the tree: tile, top | none, 6 edges one track over | none, none |
| flow against sign-off: worst setup and hold (tile; top) | 0.035 and 0.000 ns; 0.058 and 0.001 ns | 0.030 and 0.001 ns; 0.032 and 0.006 ns |
| flow against sign-off: long-net load pins outside 10% (tile; top) | 0 of 28; 229 of 3,833 | 0 of 34; 287 of 4,100 |

The flow's figures are its route-stage SPEF read by the same timer as sign-off's
(`scripts/parasitics_correlation.py`). Cells are counted without fill, by `scripts/breakdown.py`.

`make signoff` from an empty build folder at commit 136ac44 (run signoff-08, 99 minutes on 8 threads,
exit 0) rebuilt the dev build's layouts byte for byte, signed both levels off (SIGNOFF PASS, 29 and 31
passed), held both empty ECO rounds to the release and passed every project check, each bad input
failing as it must. `signoff run --release` gives SIGNOFF PASS at both levels (29 and 31 passed,
mutants 30 of 30 and 12 of 12 in the tile, 27 of 30 and 19 of 20 at the top, as at release 2.1):

| check | result |
|---|---|
| flat timing through the tiles, func and shift, slow and fast | pass: setup +0.436 ns, hold +0.050 ns |
| insertion and skew at all 7,775 flops, flat | pass: 1.564 to 1.960 ns, skew 0.395 ns |
| outline, channels, tile utilization | pass: 2.5000:1, 20.16 um, 58.2% |
| spare clusters, TopMetal2 | pass at both levels (140 to 146 um and 216 to 224 um), no TopMetal2 shape |
| Liberty views against the layout, within 5% | pass at every corner, both levels |
| two abutted instances at 150 MHz, every corner | pass: setup +0.793 ns at slow, hold +0.349 ns at fast |
| stricter antenna deck on the top's GDS | pass: no marker |
| four-state reset on RTL and netlists, array test, the whole bench in four states | pass |
| scan shift through every chain | pass: 2 chains of the tile, 9 of the top, no wrong bit |
| empty ECO rounds against the release, hand-off | pass |
| mutant proofs and their failing variants | pass |
| each check on its bad input | fails, as it must (14 cases) |

Open:

- 287 of the 4,100 load pins on the top's nets over 500 um differ from sign-off's wire delay by more
  than 10%, since the two extractions build different RC networks for long wires (runs arauca_wfg-11 and
  arauca_wfg-12). The flow's worst setup and hold now lie within 0.032 and 0.006 ns of sign-off's. Listed
  in `signoff/pending`.
- 153 hold buffers stand at the top, 114 in front of SRAM pins and 24 on the sample outputs, against 75
  at release 2.1. The sample outputs' return was not traced.
- Edges of one track over the reserve come and go with the placement in the feeder band. The density
  screen cleared those at `u_steer_ram`; the same screen at the south-west corner moved six into a tile
  channel in a control run.
- The specification keeps two bounds on jumps (a jump ahead of at most X cycles soon after the stop, a
  jump back of at most 4,092 - X cycles) and one rule for jumps by part of a frame; the model refuses
  scenarios outside them.
- Three equivalence proofs of `make mutant-equiv` end without an answer, as before; the mutants they
  cover have SBY proofs (`make mutant-proofs`).
- At 150 MHz a `clk_apb` period is exactly three core cycles, so the bench's vectors hold one phase
  between the two clocks wherever a scenario does not move its events on purpose. `status` and
  `reset_apb` were reshaped after two mutants survived on them (run signoff-08); the other scenarios
  were not reviewed for it.
- The project's mutant bench runs (`bench-*` of `make mutant-proofs`) run the locked recipe without a
  period, so at the bench's default of 7.2727 ns, on vectors generated at 6.6667 ns.
- The locked cell limits (28,000 a tile and 32,000 at the top) are twice the requirements' estimates and
  bound the netlists from above only. Capture at the core clock, density rules and dynamic drop were not
  run.

Release 2.1 stays buildable: `git checkout 86299c6` in a fresh clone, then `make signoff` (run
signoff-07). Release 2.0 is commit cf5ec53 (run signoff-06), release 1.3 commit 6fa7c83 (run
signoff-05), release 1.2 commit 79cdc37 (run signoff-04), release 1.1 commit b8baaa4 (run signoff-03) and
release 1.0 commit 9f70dc0 (run signoff-02).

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
| `make xreset`, `make xreset-netlist` | four-state reset check on RTL and netlists |
| `make scan-shift LEVEL=...` | a pattern through every scan chain |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/`, checked |
| `make mutant-equiv`, `make mutant-proofs` | equivalence and SBY proofs of the mutants that no test at the ports sees |
| `make listed-misses` | the failing tests listed in `signoff/pending`, which must still fail |
| `make checks-broken` | each of the project's checks on a bad input, on which it must fail |

`python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/` from the reference model.
