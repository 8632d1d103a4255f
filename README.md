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

Release 1.1 is commit b8baaa4. It takes back the area that release 1.0 left unused: the tiles are
sized to the specification's 58% utilization, the instance's outline is recomputed from them and
lowered where the floorplan allowed, and power and static drop are judged at the slow corner.
`make signoff` from an empty build folder at that commit (run signoff-03, recorded in `runs/`) builds
both levels from their RTL, ends both whole sign-off runs in SIGNOFF PASS and passes every one of the
project's own checks; `signoff run --release` on the same build gives SIGNOFF PASS at both levels. The
figures below come from that run. The RTL is the one frozen at commit 763b4d8, and the bench is release
1.0's.

| target | limit | tile | instance |
|---|---|---|---|
| core clock, setup at slow | 137.5 MHz (7.2727 ns) | +0.794 ns | +0.993 ns (flat through the tiles +0.993 ns) |
| hold at fast | 0.05 ns uncertainty | +0.083 ns | +0.067 ns (flat +0.067 ns) |
| scan shift at 25 MHz, setup and hold | | +26.54 ns, +0.083 ns | +26.61 ns, +0.067 ns (flat) |
| samples a cycle (four tiles) | 4.0 | | 4.0 (bench workload) |
| start latency | at most 22 cycles | | 20 cycles, every element and strap |
| sync pass-through | at most 3 cycles | | 2 cycles |
| clock insertion at every flop | at most 4.6 ns | 1.017 to 1.077 ns | 1.645 to 1.926 ns (flat) |
| clock skew | at most 0.7 ns | 0.060 ns | 0.281 ns (flat) |
| tile utilization | 58% | 58.1% | |
| outline | 2.5:1, channels at most 25 um | 580.32 x 582.12 um | 2,749.95 x 1,099.98 um, channels 20.16 um |
| static IR drop at slow, fed where the level above crosses | 1.5% a level | 0.087% | 0.099% |
| global route overflow | none | 1 track | 1 track before the tree, 4 after it (open) |
| router DRC, DRC and LVS decks | clean | clean | clean |
| stricter antenna deck | no gate over the kit's ratio | | none (tiles included) |
| Liberty views against the layout | within 5% at every port and corner | pass | pass |
| two abutted instances by their views | setup and hold at every corner | | pass: hold +0.181 ns at fast with 0.5 ns of neighbour skew |
| flow's final timing against sign-off | within 2% of the period, every path group | within 1.3% | within 1.6% |
| cells | 14,000 a tile, 16,000 top | 12,978 placed | 25,783 placed (14,579 logic) |
| power at the workload, slow corner | | 15.5 mW | 74.4 mW |

The project's own checks in that run (`make checks`, `make xreset xreset-netlist`, `make scan-shift`,
`make test-array`, `make handoff`, `make checks-broken`):

| check | result |
|---|---|
| flat timing through the tiles, func and shift, slow and fast | pass: setup +0.993 ns, hold +0.067 ns |
| insertion and skew at all 7,637 flops, flat | pass: 1.645 to 1.926 ns, skew 0.281 ns |
| outline, channels, tile utilization | pass: 2.5000:1, 20.16 um, 58.1% |
| TopMetal2 and its rule TM2.bR | pass: no TopMetal2 shape |
| Liberty views against the layout, within 5% | pass at both levels and every corner |
| two abutted instances, every corner | pass: setup +3.309 ns at slow, hold +0.181 ns at fast |
| stricter antenna deck on the top's GDS | pass: no marker |
| four-state reset, scan shift through all nine chains, array test | pass |
| hand-off views against the floorplan, SDC read back | pass |
| each check on its bad input | fails, as it must |

Release 1.0 beside release 1.1, each from its own `make signoff` from an empty build folder (runs
signoff-02 and signoff-03). Release 1.0's figures at the slow corner come from `signoff run --only
power,ir` on its layout with the slow corner set (run signoff-03).

| figure | release 1.0 (9f70dc0) | release 1.1 (b8baaa4) |
|---|---|---|
| instance die | 2,872.80 x 1,149.12 um, 3.301 mm2 | 2,749.95 x 1,099.98 um, 3.025 mm2 (-8.4%) |
| tile die | 589.92 x 589.68 um, 0.348 mm2 | 580.32 x 582.12 um, 0.338 mm2 (-2.9%) |
| tile utilization | 56.1% | 58.1% |
| tile setup at slow, hold at fast | +0.733 ns, +0.077 ns | +0.794 ns, +0.083 ns |
| instance setup at slow, hold at fast | +0.951 ns, +0.071 ns | +0.993 ns, +0.067 ns |
| power, tile and instance | 18.4 and 89.0 mW typical, 15.2 and 86.0 mW slow | 15.5 and 74.4 mW slow |
| static drop at slow, tile and instance | 0.093% and 0.094% (0.091% and 0.091% typical) | 0.087% and 0.099% |
| global route overflow, before and after the tree | 4 and 3 tracks | 1 and 4 tracks |
| cells placed, tile and instance | 12,960 and 25,280 | 12,978 and 25,783 |

Open: the top's global route still ends a few gcell edges one track over their reserve, at the corners
of the south SRAM row's east gap and along the bottom of its pin halo, where the router stops because
each still has free tracks; the detailed route is clean. Putting the pin edges on the router's gcell
edges removed the overflow at the blocks' corners, and thirteen changes of reserves, layers and bands
left one to ten edges each (run arauca_wfg-08). Three of the top's mutant survivors have no equivalence
proof (the checker gave no answer) and no test that sees them (`tb/README.rst`). The locked cell limits
(28,000 a tile and 32,000 at the top) are twice the requirements' estimates and bound the netlists from
above only.

Release 1.0 stays buildable: `git checkout 9f70dc0` in a fresh clone, then `make signoff`, builds and
signs it off as recorded in run signoff-02.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/`, checked |
| `make mutant-equiv` | equivalence proofs of the mutants that no test at the ports sees |
| `make checks-broken` | each of the project's checks on a bad input, on which it must fail |

`python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/` from the reference model.
