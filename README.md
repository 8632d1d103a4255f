# arauca-wfg

arauca-wfg is the coded-pulse waveform generator with per-element predistortion of a phased-array
ionospheric radar exciter, on IHP SG13G2 at 137.5 MHz. One instance drives 64 elements: four hardened
sample tiles (`wfg_tile`) each turn phase and envelope values into a corrected complex sample every cycle,
and the top (`arauca_wfg`) runs the pulse sequencer, carrier NCOs, envelope ramp, feeder, loopback
learner and APB registers around seven SRAMs. Four instances abut on the exciter die and share the array
sync bus.

![arauca_wfg after placement](doc/images/arauca_wfg_placed.png)

## Status

The figures below come from the runs named in the last column, recorded in `runs/` (table
`runs/runs.csv`), on the RTL of commit e5b5e9a for the tile and 061bf84 for the top. Neither level is
signed off yet: the tile's last full sign-off run was OPEN, and the top has not been through a whole
run.

| target | limit | tile | top | run |
|---|---|---|---|---|
| core clock | 137.5 MHz (7.2727 ns) | setup +0.733 ns slow, hold +0.077 ns fast | setup +0.124 ns after placement and repair | wfg_tile-08, arauca_wfg-03 |
| samples a cycle (four tiles) | 4.0 | | 4.0 | bench, workload |
| start latency | at most 22 cycles | | 20 cycles | bench, workload |
| sync pass-through | at most 3 cycles | | 2 cycles | bench, workload |
| clock insertion, skew | 4.6 ns, 0.7 ns | 1.005 ns, 0.036 ns | not built | wfg_tile-08 |
| tile utilization | 58% | 56.1% | | wfg_tile-08 |
| outline | 2.5:1 | 589.92 x 589.68 um | 2,872.80 x 1,149.12 um, channels 20.16 um | arauca_wfg-03 |
| static IR drop | 1.5% a level | 0.043% | not run | wfg_tile-08 |
| router DRC, DRC and LVS decks | clean | clean | not run | wfg_tile-08 |
| cells | 14,000 a tile, 16,000 top | 12,960 placed | 22,677 placed | wfg_tile-08, arauca_wfg-03 |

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

It runs the model's unit tests, the bench with coverage and mutants at both levels, the tile through
global placement with the floorplan check, equivalence of the tile's placed netlist and the top's
synthesized netlist with the RTL, the early sign-off of both levels, and the four-instance array test.

| target | what it builds or checks |
|---|---|
| `make wfg_tile-gds wfg_tile-views` | the tile to GDS, its LEF and Liberty views |
| `make arauca_wfg-gds` | the top to GDS |
| `make wfg_tile-signoff`, `make arauca_wfg-signoff` | the full sign-off run of a level |
| `make signoff` | every level from a clean checkout, the sign-off runs and the project's own checks |
| `make test-array` | four chained instances against the model |
| `make xreset`, `make xreset-netlist` | four-state reset check on RTL and netlists |
| `make scan-shift LEVEL=...` | a pattern through every scan chain |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/` |

`python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/` from the reference model.
