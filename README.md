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

Release 1.2 is commit 79cdc37. It adds spare cells at both levels for fixes in the metal layers
alone, a metal-only ECO stage with its own sign-off configurations, run once at each level with an
empty edit list, and answers to the last three mutant survivors. The RTL is the one frozen at commit 763b4d8.
`make signoff` from an empty build folder at that commit (run signoff-04, recorded in `runs/`, 62
minutes on 8 threads) builds both levels from their RTL and ends both whole sign-off runs in SIGNOFF
PASS. It runs both ECO rounds, whose sign-off ends in SIGNOFF OPEN on the listed [frozen] items (and, at
the top, the levels item, which rests on the tile's open ECO run), and passes every one of the project's own checks but the one listed miss below; `signoff run
--release` on the same build gives SIGNOFF PASS at both levels. The figures below come from that run.

| target | limit | tile | instance |
|---|---|---|---|
| core clock, setup at slow | 137.5 MHz (7.2727 ns) | +0.782 ns | +1.094 ns (flat through the tiles +1.094 ns) |
| hold at fast | 0.05 ns uncertainty | +0.070 ns | +0.069 ns (flat +0.069 ns) |
| scan shift at 25 MHz, setup and hold | | +26.53 ns, +0.070 ns | +26.13 ns, +0.069 ns (flat) |
| samples a cycle (four tiles) | 4.0 | | 4.0 (bench workload) |
| start latency | at most 22 cycles | | 20 cycles, every element and strap |
| sync pass-through | at most 3 cycles | | 2 cycles |
| clock insertion at every flop | at most 4.6 ns | 0.98 to 1.03 ns | 1.565 to 1.855 ns (flat) |
| clock skew | at most 0.7 ns | 0.047 ns | 0.289 ns (flat) |
| tile utilization | 58% | 58.1% | |
| outline | 2.5:1, channels at most 25 um | 585.12 x 585.90 um | 2,749.95 x 1,099.98 um, channels 20.16 um |
| static IR drop at slow, fed where the level above crosses | 1.5% a level | 0.091% | 0.094% |
| global route overflow | none | none | none before the tree, 2 tracks after it (open) |
| router DRC, DRC and LVS decks | clean | clean | clean |
| stricter antenna deck | no gate over the kit's ratio | | none (tiles included) |
| Liberty views against the layout | within 5% at every port and corner | pass | pass |
| two abutted instances by their views | setup and hold at every corner | | pass: hold +0.227 ns at fast with 0.5 ns of neighbour skew |
| spare cells | 1 to 2% of the cell area, more in control logic | 16 clusters, 3,193 um2, every cell within 150 um | 36 clusters, 7,185 um2, every cell within 216 um |
| metal-only ECO round, empty edit list | base layers unchanged, sign-off with [frozen] | unchanged byte for byte, setup and hold as released | unchanged byte for byte, setup and hold as released |
| cells | 14,000 a tile, 16,000 top | 13,252 placed | 26,507 placed |
| power at the workload, slow corner | | 15.8 mW | 75.9 mW |

The project's own checks in that run (`make checks`, `make xreset xreset-netlist`, `make scan-shift`,
`make test-array`, `make handoff`, `make eco-unchanged`, `make mutant-proofs`, `make listed-misses`,
`make checks-broken`):

| check | result |
|---|---|
| flat timing through the tiles, func and shift, slow and fast | pass: setup +1.094 ns, hold +0.069 ns |
| insertion and skew at all 7,737 flops, flat | pass: 1.565 to 1.855 ns, skew 0.289 ns |
| outline, channels, tile utilization | pass: 2.5000:1, 20.16 um, 58.1% |
| spare clusters and their reach | pass at both levels |
| TopMetal2 and its rule TM2.bR | pass: no TopMetal2 shape |
| Liberty views against the layout, within 5% | pass at both levels and every corner |
| two abutted instances, every corner | pass: setup +2.337 ns at slow, hold +0.227 ns at fast |
| stricter antenna deck on the top's GDS | pass: no marker |
| four-state reset, scan shift through all nine chains, array test | pass |
| hand-off views against the floorplan, SDC read back | pass |
| ECO rounds with empty lists against the release | pass: DEF, netlist and GDS equal at both levels |
| mutant proofs (write_pending, want_first) and the time-jump test | pass |
| listed misses | OPEN: `bench-learn_jump_pair` fails, as listed |
| each check on its bad input | fails, as it must |

Release 1.1 beside release 1.2, each from its own `make signoff` from an empty build folder (runs
signoff-03 and signoff-04).

| figure | release 1.1 (b8baaa4) | release 1.2 (79cdc37) |
|---|---|---|
| instance die | 2,749.95 x 1,099.98 um, 3.025 mm2 | 2,749.95 x 1,099.98 um, 3.025 mm2 |
| tile die | 580.32 x 582.12 um, 0.338 mm2 | 585.12 x 585.90 um, 0.343 mm2 (+1.5%) |
| tile utilization | 58.1% | 58.1% (spares counted) |
| spare cells, tile | none | 16 clusters, 240 cells, 3,193 um2 |
| spare cells, instance (outside the tiles) | none | 36 clusters, 540 cells, 7,185 um2 |
| tile setup at slow, hold at fast | +0.794 ns, +0.083 ns | +0.782 ns, +0.070 ns |
| instance setup at slow, hold at fast | +0.993 ns, +0.067 ns | +1.094 ns, +0.069 ns |
| power at slow, tile and instance | 15.5 and 74.4 mW | 15.8 and 75.9 mW |
| static drop at slow, tile and instance | 0.087% and 0.099% | 0.091% and 0.094% |
| cells placed, tile and instance | 12,978 and 25,783 | 13,252 and 26,507 |
| mutants caught at the top, all and control draw | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 at a release (19 of 20 in a whole run, with the extra bench); the other survivors proved |

Open:

- The sign-off command does not compare a layout with a start that equals it byte for byte, so the
  [frozen] check of both ECO configurations cannot run while the edit lists are empty. Both rows stand in
  `signoff/pending` as faults of the command, and `make eco-unchanged` stands in for them: the rounds'
  DEF, netlist and GDS equal the release's. The ECO sign-off runs therefore end in SIGNOFF OPEN.
- `learn_jump_pair` shows the learner pairing a loopback sample that meets a forward time jump after
  HALT with the reference read before the jump, where the specification pairs it by the new local time
  (`tb/README.rst`, Time jumps after HALT). The RTL is frozen, so the test stays as a listed miss in
  `signoff/pending` until a fix comes as an ECO or the specification forbids such a jump.
- `learn_jump`, which catches the inverted `pair_ready` load, runs as an extra bench of the sign-off
  configuration, because design.json holds the twelve runs that the check allows; at a release the
  command counts the design's own bench alone (18 of 20 in the control draw).
- The top's global route still ends two gcell edges one track over their reserve after the tree, where
  the router stops because each still has free tracks; the detailed route is clean (runs arauca_wfg-08
  and arauca_wfg-09).
- The locked cell limits (28,000 a tile and 32,000 at the top) are twice the requirements' estimates and
  bound the netlists from above only. Capture mode, density rules and dynamic drop were not run.

Release 1.1 stays buildable: `git checkout b8baaa4` in a fresh clone, then `make signoff`, builds and
signs it off as recorded in run signoff-03. Release 1.0 is commit 9f70dc0 (run signoff-02).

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

It runs the model's unit tests, the bench with coverage and mutants at both levels, the mutant proofs, the tile through
global placement with the floorplan check, equivalence of the tile's placed netlist and the top's
synthesized netlist with the RTL, the early sign-off of both levels, and the four-instance array test.

| target | what it builds or checks |
|---|---|
| `make wfg_tile-gds wfg_tile-views` | the tile to GDS, its LEF and Liberty views |
| `make arauca_wfg-gds` | the top to GDS |
| `make wfg_tile-signoff`, `make arauca_wfg-signoff` | the full sign-off run of a level |
| `make wfg_tile-eco arauca_wfg-eco`, `make eco-signoff` | the metal-only ECO rounds from `eco/LEVEL.edits`, and their sign-off |
| `make signoff` | every level from a clean checkout, the sign-off runs, the ECO rounds and the project's own checks |
| `make test-array` | four chained instances against the model |
| `make xreset`, `make xreset-netlist` | four-state reset check on RTL and netlists |
| `make scan-shift LEVEL=...` | a pattern through every scan chain |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/`, checked |
| `make mutant-equiv`, `make mutant-proofs` | equivalence and SBY proofs of the mutants that no test at the ports sees |
| `make listed-misses` | the failing tests listed in `signoff/pending`, which must still fail |
| `make checks-broken` | each of the project's checks on a bad input, on which it must fail |

`python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/` from the reference model.
