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

Release 2.0 is commit cf5ec53. It mends the loopback learner's decision across time jumps after HALT in the RTL itself and
lays the top out again from it. It takes release 1.3's pairing fix, which was a metal-only ECO from a
patch, into `rtl/`, decides the learned update by the local time of each cycle against U, and holds only
the coefficient write while the last pair's products are in flight, so that every jump the
specification allows gives the model's result (design review, section Learner of release 2.0). An APB
read now loads only its half of the feeder's coefficient pins, which removes the unknowns that the
four-state simulator showed on `smp1` and `smp2`. The tile's RTL and layout are release 1.2's, byte for
byte; the top is synthesized and laid out anew with the same floorplan, bands, SRAM places, grid and
spare clusters (run arauca_wfg-10). Both ECO edit lists are empty again. `make signoff` from an empty
build folder at that commit (run signoff-06, recorded in `runs/`, 49 minutes on 8 threads, exit 0) signs
both levels off, holds both empty ECO rounds to their release and runs every project check; its layouts
are byte for byte those of the dev build of run arauca_wfg-10, from which the figures below come.
`signoff run --release` gives SIGNOFF PASS at both levels (29 and 31 passed, run signoff-06).

| target | limit | tile | instance |
|---|---|---|---|
| core clock, setup at slow | 137.5 MHz (7.2727 ns) | +0.782 ns | +1.155 ns (flat through the tiles +1.155 ns) |
| hold at fast | 0.05 ns uncertainty | +0.070 ns | +0.079 ns (flat +0.079 ns) |
| scan shift at 25 MHz, setup and hold | | +26.53 ns, +0.070 ns | +25.81 ns, +0.079 ns (flat) |
| samples a cycle (four tiles) | 4.0 | | 4.0 (bench workload) |
| start latency | at most 22 cycles | | 20 cycles, every element and strap |
| sync pass-through | at most 3 cycles | | 2 cycles |
| clock insertion at every flop | at most 4.6 ns | 0.98 to 1.03 ns | 1.530 to 1.927 ns (flat) |
| clock skew | at most 0.7 ns | 0.047 ns | 0.397 ns (flat) |
| tile utilization | 58% | 58.1% | |
| outline | 2.5:1, channels at most 25 um | 585.12 x 585.90 um | 2,749.95 x 1,099.98 um, channels 20.16 um |
| static IR drop at slow, fed where the level above crosses | 1.5% a level | 0.091% | 0.106% |
| router DRC, DRC and LVS decks | clean | clean | clean |
| stricter antenna deck | no gate over the kit's ratio | | none (tiles included) |
| Liberty views against the layout | within 5% at every port and corner | pass | pass |
| two abutted instances by their views | setup and hold at every corner | | pass: hold +0.350 ns at fast with 0.5 ns of neighbour skew |
| cells | 14,000 a tile, 16,000 top | 13,252 placed | 27,374 placed |
| power at the workload, slow corner | | 15.8 mW | 75.7 mW |

Release 1.3 beside release 2.0:

| figure | release 1.3 (6fa7c83, run signoff-05) | release 2.0 (cf5ec53, runs arauca_wfg-10 and signoff-06) |
|---|---|---|
| setup at slow: tile, top, flat | +0.782, +0.700, +0.700 ns | +0.782, +1.155, +1.155 ns |
| hold at fast: tile, top, flat | +0.070, +0.069, +0.069 ns | +0.070, +0.079, +0.079 ns |
| worst path through the learner, setup and hold | +0.700 ns (`local_time[2]` to `write_frame[7]`), +0.146 ns | +1.145 ns (`u_refdly_ram` to `reference_i[1]`), +0.092 ns |
| learner alone: cells, registers, area | 5,745, 864, 87,375 um2 | 6,138, 891, 91,922 um2 |
| top: synthesized cells, cells placed | 15,306, 26,507 | 15,771, 27,374 |
| top: buffers, hold buffers (clock tree aside) | 5,442, 1,224 | 5,843, 1,313 |
| power and static drop at slow | 75.9 mW, 0.094% | 75.7 mW, 0.106% |
| clock insertion and skew (flat) | 1.565 to 1.855 ns, 0.290 ns | 1.530 to 1.927 ns, 0.397 ns |
| flops on a scan chain | every functional flop but the patch's nine spare flops | every functional flop (9 chains, 7,769 scan flops) |
| mutants caught, all and control draw | 27 of 30, 18 of 20 at a release | 27 of 30, 19 of 20, each by the design's own bench |
| jump vector sets that pass | 9 of 13 (4 listed misses) | 22 of 22, and `learn_jumps` |
| four-state runs with unknown outputs | `apb_wait` (smp1, smp2 from cycle 9888) | none of 34 |
| global route after the tree | 2 edges one track over the reserve | 2 edges two tracks over the reserve |

Cells are counted without fill. The learner alone is synthesized with the project's script at 7.27 ns;
release 1.2's learner had 5,704 cells. The mutant draws differ, since the learner changed: release 2.0's
survivors (`u_sync.cmd`, `write_pending`, `held_q[6]` and the write request's condition in the logic of
`lu_element`) each have a proof on z3 or by equivalence (testbench notes, Mutant survivors).

The project's own checks in run signoff-06 (`make checks`, `make xreset xreset-netlist`, `make test-array`,
`make check-views CHECK_LEVEL=wfg_tile`, `make handoff`, `make scan-shift` at both levels,
`make eco-unchanged`, `make fourstate`, `make mutant-proofs`, `make listed-misses`, `make checks-broken`):

| check | result |
|---|---|
| flat timing through the tiles, func and shift, slow and fast | pass: setup +1.155 ns, hold +0.079 ns |
| insertion and skew at all 7,775 flops, flat | pass: 1.530 to 1.927 ns, skew 0.397 ns |
| outline, channels, tile utilization | pass: 2.5000:1, 20.16 um, 58.1% |
| spare clusters | pass at both levels: every logic cell of the top within 208 to 216 um of a spare of each kind (bound 240 um) |
| TopMetal2 and its rule TM2.bR | pass: no TopMetal2 shape |
| Liberty views against the layout, within 5% | pass at every corner, both levels |
| two abutted instances, every corner | pass: setup +2.127 ns at slow, hold +0.350 ns at fast |
| stricter antenna deck on the top's GDS | pass: no marker |
| four-state reset on RTL and netlists, array test | pass |
| the whole top bench in four states (34 runs) | pass: no unknown output |
| scan shift through every chain | pass: 2 chains of the tile, 9 of the top, no wrong bit |
| empty ECO rounds against the release | pass: DEF, netlist and GDS equal at both levels |
| hand-off views from the release, SDC read back | pass |
| mutant proofs and their failing variants | pass |
| listed misses | none listed |
| each check on its bad input | fails, as it must |

Open:

- The top's global route ends with two gcell edges two tracks over their reserve after the tree, each
  with free tracks beyond it, and the detailed route is clean. The two edges of release 1.2 (tree wires
  in a Metal4 strap's column) are gone with the tree on Metal3 and above; the edges that remain lie in
  the feeder and control bands and move from placement to placement (0 to 4 over seven placements of
  release 1.2). Run arauca_wfg-10 gives the cause and figures.
- The specification keeps two bounds on jumps (a jump ahead of at most X cycles soon after the stop, a
  jump back of at most 4,092 - X cycles) and one rule for jumps by part of a frame; the model refuses
  scenarios outside them.
- Three equivalence proofs of `make mutant-equiv` end without an answer, as before; the mutants they
  cover have SBY proofs (`make mutant-proofs`).
- The locked cell limits (28,000 a tile and 32,000 at the top) are twice the requirements' estimates and
  bound the netlists from above only. Capture mode, density rules and dynamic drop were not run.

Release 1.3 stays buildable: `git checkout 6fa7c83` in a fresh clone, then `make signoff`, builds
release 1.2 from its RTL and flow, applies the ECO of release 1.3 and signs both off, as recorded in run
signoff-05. Release 1.2 is commit 79cdc37 (run signoff-04), release 1.1 commit b8baaa4 (run signoff-03)
and release 1.0 commit 9f70dc0 (run signoff-02).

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

It runs the model's unit tests, the bench with coverage and mutants at both levels and of the ECO's
configuration, the jump cases on the patched copy, the mutant proofs, the tile through
global placement with the floorplan check, equivalence of the tile's placed netlist and the top's
synthesized netlist with the RTL, the early sign-off of both levels, and the four-instance array test.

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
