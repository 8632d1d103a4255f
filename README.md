# arauca-wfg

arauca-wfg is the coded-pulse waveform generator with per-element predistortion of a phased-array
ionospheric radar exciter, on IHP SG13G2 at 137.5 MHz. One instance drives 64 elements: four hardened
sample tiles (`wfg_tile`) each turn phase and envelope values into a corrected complex sample every cycle,
and the top (`arauca_wfg`) runs the pulse sequencer, carrier NCOs, envelope ramp, feeder, loopback
learner and APB registers around seven SRAMs. Four instances abut on the exciter die and share the array
sync bus.

![arauca_wfg, routed](doc/images/arauca_wfg.png)

The routed instance: placed logic in light grey, the four tiles in slate, the SRAMs in brown and signal
wires on Metal2 in green, Metal3 in blue, Metal4 in red, Metal5 in purple and TopMetal1 in orange. Supply
straps and Metal1 are not drawn.

## Status

Release 2.1 is commit 86299c6. It recovers power and cells at both levels with the design's function, RTL and testbench those
of release 2.0. The layout flow now reads its wires and its timing as sign-off does: each via takes the
technology LEF's resistance, each level's stages read copies of the kit's extraction rules scaled to the
sign-off extraction and to the corner that a repair binds at, and the layout tool's timing aim has no
terms that sign-off lacks (plan, section Parasitics and repair). Repair stopped paying for the
difference, so the tile was sized down on its global routes, the clock trees' leaves became the smallest
buffers, and the tile's outline was derived again from its measured area. The top's reset domains and its
scan enable get planned, balanced buffer trees, the scan enable is timed in shift mode to the tester's
protocol (plan, section Scan), and the SRAMs' clock pins hang two levels up the tree, which, with hold
repaired on the fast corner's wires and without padding, leaves 75 hold buffers of release 2.0's 1,297.
Runs wfg_tile-12 and arauca_wfg-11 give the causes and figures. Release 2.0 stays buildable at cf5ec53.

| target | limit | tile | instance |
|---|---|---|---|
| core clock, setup at slow | 137.5 MHz (7.2727 ns), release aim +0.36 ns | +0.608 ns | +0.414 ns (flat through the tiles +0.414 ns) |
| hold at fast | 0.05 ns uncertainty | +0.060 ns | +0.027 ns (flat +0.027 ns) |
| scan test at 25 MHz (shift mode), setup and hold | | +23.17 ns, +0.060 ns | +21.31 ns, +0.027 ns (flat) |
| samples a cycle (four tiles) | 4.0 | | 4.0 (bench workload) |
| start latency | at most 22 cycles | | 20 cycles, every element and strap |
| sync pass-through | at most 3 cycles | | 2 cycles |
| clock insertion at every flop | at most 4.6 ns | about 1.04 ns (mean at the port registers) | 1.676 to 1.916 ns (flat) |
| clock skew | at most 0.7 ns | 0.039 ns at the port registers | 0.240 ns (flat) |
| tile utilization | 58% (57.5 to 58.49%) | 57.9% | |
| outline | 2.5:1, channels at most 25 um | 573.60 x 574.56 um | 2,749.95 x 1,099.98 um, channels 20.16 um |
| static IR drop at slow, fed where the level above crosses | 1.5% a level | 0.083% | 0.070% |
| router DRC, DRC and LVS decks | clean | clean | clean |
| cells | 14,000 a tile, 16,000 top | 12,398 placed | 22,494 placed |
| power at the workload, slow corner | at most 71.9 mW (5% below release 2.0) | 14.85 mW | 71.51 mW |

The figures are from the dev build of run arauca_wfg-11 (`signoff run --record` at both levels, `make
checks`). `make signoff` from an empty build folder at commit 86299c6 (run signoff-07, 55 minutes on 8
threads, exit 0) rebuilt the same layouts byte for byte, signed both levels off (SIGNOFF PASS, 29 and 31
passed), held both empty ECO rounds to the release and passed every project check, each bad input failing
as it must. `signoff run --release` gives SIGNOFF PASS at both levels (29 and 31 passed, mutants
27 of 30 and 19 of 20 at the top, as at release 2.0).

The project's own checks in run signoff-07 (`make checks`, `make xreset xreset-netlist`, `make test-array`,
`make check-views CHECK_LEVEL=wfg_tile`, `make handoff`, `make scan-shift` at both levels,
`make eco-unchanged`, `make fourstate`, `make mutant-proofs`, `make listed-misses`, `make checks-broken`):

| check | result |
|---|---|
| flat timing through the tiles, func and shift, slow and fast | pass: setup +0.414 ns, hold +0.027 ns |
| insertion and skew at all 7,775 flops, flat | pass: 1.676 to 1.916 ns, skew 0.240 ns |
| outline, channels, tile utilization | pass: 2.5000:1, 20.16 um, 57.9% |
| spare clusters, TopMetal2 | pass at both levels, no TopMetal2 shape |
| Liberty views against the layout, within 5% | pass at every corner, both levels |
| two abutted instances, every corner | pass: setup +1.398 ns at slow, hold +0.390 ns at fast |
| stricter antenna deck on the top's GDS | pass: no marker |
| four-state reset on RTL and netlists, array test, the whole bench in four states | pass |
| scan shift through every chain | pass: 2 chains of the tile, 9 of the top, no wrong bit |
| empty ECO rounds against the release, hand-off | pass |
| mutant proofs and their failing variants | pass |
| each check on its bad input | fails, as it must (14 cases) |

Release 2.0 beside release 2.1:

| figure | release 2.0 (cf5ec53, run signoff-06) | release 2.1 (runs wfg_tile-12, arauca_wfg-11) |
|---|---|---|
| power at slow: instance, tile, top's own | 75.66, 15.76, 12.64 mW | 71.51, 14.85, 12.12 mW |
| tile power: clock tree, registers, logic, buffers (timing, hold, repair) | 2.01, 8.05, 4.40, 1.13 mW | 1.62, 8.00, 4.26, 0.80 mW |
| top's own power: clock tree, registers, logic, buffers, SRAMs | 3.33, 5.29, 0.19, 0.72, 2.92 mW | 3.00, 5.41, 0.23, 0.36, 2.91 mW |
| setup at slow: tile, top, flat | +0.782, +1.155, +1.155 ns | +0.608, +0.414, +0.414 ns |
| hold at fast: tile, top, flat | +0.070, +0.079, +0.079 ns | +0.060, +0.027, +0.027 ns |
| tile: cells placed (logic, registers, clock tree, timing, hold, repair buffers) | 13,252 (10,004, 1,113, 178, 955, 41, 127) | 12,398 (9,465, 1,113, 205, 520, 59, 161) |
| top: cells placed (logic, registers, clock tree, timing, hold, repair buffers) | 27,385 (12,343, 3,317, 774, 4,749, 1,297, 967) | 22,494 (11,541, 3,317, 903, 2,485, 75, 544) |
| top: buffers of every kind | 6,617 | 4,357 |
| core reset tree: buffers, levels | 522, 2 to 18 (repair) | 458, 4 (planned) |
| scan-enable tree: buffers, levels | 777, up to 15 (repair) | 535, 4 (planned) |
| recovery and removal, func, slow and fast | +1.481, +4.861 and +0.881, +0.308 ns | +4.695, +6.017 and +1.173, +0.445 ns |
| hold buffers: SRAM pins, sample outputs, other | 553, 229, 515 | 75, 0, 0 |
| clock insertion and skew (flat) | 1.530 to 1.927 ns, 0.397 ns | 1.676 to 1.916 ns, 0.240 ns |
| tile utilization and outline | 58.1%, 585.12 x 585.90 um | 57.9%, 573.60 x 574.56 um |
| global route after the tree: tile, top | none, 2 edges | none, 6 edges one track over |
| flow against sign-off: wire delay on nets over 500 um (median, tile and top) | 0.44 and 0.37 | 0.97 and 0.97 |
| flow against sign-off: worst setup and hold (tile; top) | 0.046 and 0.020 ns; 0.630 and 0.025 ns | 0.035 and 0.000 ns; 0.058 and 0.001 ns |

The flow's figures before are the route stage's own timer and extraction on release 2.0's databases;
after, its SPEF read by the same timer as sign-off's (`scripts/parasitics_correlation.py`). Cells are
counted without fill, by `scripts/breakdown.py`.

Open:

- The flow reads the top's worst setup path 0.058 ns better than sign-off, 8 ps more than the 0.05 ns
  asked, and 229 of the 3,833 load pins on the top's nets over 500 um differ from sign-off's wire delay by
  more than 10%. The two extractions agree on each net's capacitance and resistance but build different
  RC networks for long wires (run arauca_wfg-11). The tile meets both. Listed in `signoff/pending`.
- The top's global route leaves six gcell edges one track over their reserve after the tree, at the
  south SRAM row's west gap, and the detailed route is clean. Placements of the flow gave 0 to 6 such
  edges from change to change. Listed in `signoff/pending`.
- 75 hold buffers stand in front of SRAM pins whose launching register is close by, where the SRAMs'
  earlier clock is not enough.
- The specification keeps two bounds on jumps (a jump ahead of at most X cycles soon after the stop, a
  jump back of at most 4,092 - X cycles) and one rule for jumps by part of a frame; the model refuses
  scenarios outside them.
- Three equivalence proofs of `make mutant-equiv` end without an answer, as before; the mutants they
  cover have SBY proofs (`make mutant-proofs`).
- The locked cell limits (28,000 a tile and 32,000 at the top) are twice the requirements' estimates and
  bound the netlists from above only. Capture at the core clock, density rules and dynamic drop were not
  run.

Release 2.0 stays buildable: `git checkout cf5ec53` in a fresh clone, then `make signoff` (run
signoff-06). Release 1.3 is commit 6fa7c83 (run signoff-05), release 1.2 commit 79cdc37 (run signoff-04),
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
| `make xreset`, `make xreset-netlist` | four-state reset check on RTL and netlists |
| `make scan-shift LEVEL=...` | a pattern through every scan chain |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/`, checked |
| `make mutant-equiv`, `make mutant-proofs` | equivalence and SBY proofs of the mutants that no test at the ports sees |
| `make listed-misses` | the failing tests listed in `signoff/pending`, which must still fail |
| `make checks-broken` | each of the project's checks on a bad input, on which it must fail |

`python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/` from the reference model.
