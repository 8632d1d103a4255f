# arauca-wfg

arauca-wfg is the coded-pulse waveform generator with per-element predistortion of a phased-array
ionospheric radar exciter, on IHP SG13G2 at 137.5 MHz. One instance drives 64 elements: four hardened
sample tiles (`wfg_tile`) each turn phase and envelope values into a corrected complex sample every cycle,
and the top (`arauca_wfg`) runs the pulse sequencer, carrier NCOs, envelope ramp, feeder, loopback
learner and APB registers around seven SRAMs. Four instances abut on the exciter die and share the array
sync bus.

![arauca_wfg, routed](doc/images/arauca_wfg.png)

## Status

The figures below come from the whole sign-off runs of each level, recorded in `runs/` (table
`runs/runs.csv`, runs wfg_tile-08 and arauca_wfg-06, and the rerun after the tile's new bench), on the
RTL frozen at commit 763b4d8 and the flow of commit 29ca992. Both whole runs end in SIGNOFF PASS: the tile's on its own bench, and the
top's, with the tiles as hardened blocks, on the layout of commit 29ca992. The project's own
checks are listed below with what is still open.

| target | limit | tile | instance |
|---|---|---|---|
| core clock, setup at slow | 137.5 MHz (7.2727 ns) | +0.733 ns | +1.017 ns (flat through the tiles +1.137 ns) |
| hold at fast | 0.05 ns uncertainty | +0.077 ns | +0.108 ns (flat +0.123 ns) |
| scan shift at 25 MHz, setup and hold | | +26.48 ns, +0.077 ns | +2.275 ns, +0.108 ns |
| samples a cycle (four tiles) | 4.0 | | 4.0 (bench workload) |
| start latency | at most 22 cycles | | 20 cycles, every element and strap |
| sync pass-through | at most 3 cycles | | 2 cycles |
| clock insertion at every flop | at most 4.6 ns | 1.005 ns | 1.52 to 1.82 ns (flat) |
| clock skew | at most 0.7 ns | 0.036 ns | 0.30 ns (flat) |
| tile utilization | 58% | 56.1% | |
| outline | 2.5:1, channels at most 25 um | 589.92 x 589.68 um | 2,872.80 x 1,149.12 um, channels 20.16 um |
| static IR drop | 1.5% a level | 0.043% | 0.10% (fed over all TopMetal1 pins) |
| global route overflow | none | 0 | 21 tracks (open) |
| router DRC, DRC and LVS decks | clean | clean | clean |
| cells | 14,000 a tile, 16,000 top | 12,960 placed | 27,535 placed (14,579 logic) |
| power at the workload | | 18.4 mW | 89.2 mW |

The project's own checks (`make checks`, `make xreset xreset-netlist`, `make scan-shift`,
`make test-array`) on the same layouts:

| check | result |
|---|---|
| flat timing through the tiles, func and shift, slow and fast | pass: setup +1.137 ns, hold +0.123 ns |
| insertion and skew at all 7,637 flops, flat | pass: 1.524 to 1.822 ns, skew 0.298 ns |
| outline, channels, tile utilization | pass: 2.5000:1, 20.16 um, 56.1% |
| TopMetal2 and its rule TM2.bR | pass: no TopMetal2 shape |
| two abutted instances by their views, every corner | pass: setup +2.348 ns, hold +0.778 ns |
| Liberty views against the layout, within 5% | fail: see below |
| four-state reset, scan shift, array test | pass |

Open items stand in `signoff/pending`: the top's Liberty views carry no arcs for the static and reset
inputs, two pin capacitances of the tile's views lie 0.5 to 0.6 fF above the layout's, and the top's
check compares with the wrong extraction (own check `check-views`, run wfg_tile-09). The global-route overflow and the IR analysis fed at the chip's
TopMetal2 crossings are open in the design review table.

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
