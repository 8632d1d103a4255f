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

Release 1.3 is commit 6fa7c83. It mends the loopback learner across time jumps after HALT, a fault of
release 1.2, as a functional ECO of the released top in the metal layers alone: the RTL change is a patch,
`eco/arauca_wfg.patch`, that make applies to a copy of `rtl/`, and the layout change is the edit list
`eco/arauca_wfg.edits` on 48 spare cells of the released database. No cell is added, moved or removed, and `make`
still rebuilds release 1.2 from the frozen RTL and flow. The tiles are the release's: the tile's edit list
is empty and its round stays byte for byte the release's (`make eco-unchanged`), so the tile gets no ECO
sign-off run, and the top's ECO configuration rests on the tile's released views, GDS and release
sign-off run. `make signoff`
from an empty build folder at that commit (run signoff-05, recorded in `runs/`, 55 minutes on 8 threads,
exit 0) builds release 1.2 and signs both levels off, applies the ECO, ends the ECO round's sign-off in
SIGNOFF PASS, and runs every project check; the figures below come from that run.

![arauca_wfg ECO round](doc/images/arauca_wfg_eco.png)

The top's ECO round: the 36 spare clusters in blue, the 13 that give 48 cells to the patch in red, and the
129 nets that the round rerouted in orange.

| target | limit | tile | instance (ECO round) |
|---|---|---|---|
| core clock, setup at slow | 137.5 MHz (7.2727 ns) | +0.782 ns | +0.700 ns (flat through the tiles +0.700 ns) |
| hold at fast | 0.05 ns uncertainty | +0.070 ns | +0.069 ns (flat +0.069 ns) |
| scan shift at 25 MHz, setup and hold | | +26.53 ns, +0.070 ns | +26.12 ns, +0.069 ns (flat) |
| samples a cycle (four tiles) | 4.0 | | 4.0 (bench workload) |
| start latency | at most 22 cycles | | 20 cycles, every element and strap |
| sync pass-through | at most 3 cycles | | 2 cycles |
| clock insertion at every flop | at most 4.6 ns | 0.98 to 1.03 ns | 1.565 to 1.855 ns (flat) |
| clock skew | at most 0.7 ns | 0.047 ns | 0.290 ns (flat) |
| tile utilization | 58% | 58.1% | |
| outline | 2.5:1, channels at most 25 um | 585.12 x 585.90 um | 2,749.95 x 1,099.98 um, channels 20.16 um |
| static IR drop at slow, fed where the level above crosses | 1.5% a level | 0.091% | 0.094% |
| router DRC, DRC and LVS decks | clean | clean | clean |
| stricter antenna deck | no gate over the kit's ratio | | none (tiles included) |
| Liberty views against the layout | within 5% at every port and corner | pass | pass |
| two abutted instances by their views | setup and hold at every corner | | pass: hold +0.228 ns at fast with 0.5 ns of neighbour skew |
| ECO round against the release ([frozen]) | ports, base layers, clock tree, pins, outline kept | empty list, byte for byte the release | pass: 0 cells added, moved or removed, 180 nets rerouted |
| cells | 14,000 a tile, 16,000 top | 13,252 placed | 26,507 placed |
| power at the workload, slow corner | | 15.8 mW | 75.9 mW |

Release 1.2 beside release 1.3:

| figure | release 1.2 (79cdc37, run signoff-04) | release 1.3 (6fa7c83, run signoff-05) |
|---|---|---|
| spares used, by kind | none | 11 AND-OR, 9 flops, 8 XOR, 6 NOR2, 6 buffers, 3 NAND2, 3 muxes, 2 inverters (13 clusters) |
| nets rerouted | none | 180 (129 touched by the edits) |
| cells added, moved, removed | | 0, 0, 0 |
| setup at slow | +1.094 ns | +0.700 ns, which is also the worst path through the patch (`local_time[2]` to `write_frame[7]`) |
| hold at fast | +0.069 ns | +0.069 ns; worst through the patch +0.146 ns (`pair_wait` to `pair_ready`) |
| power and static drop at slow | 75.9 mW, 0.094% | 75.9 mW, 0.094% |
| mutants caught at the top, all and control draw | 28 of 30, 18 of 20 at a release | 27 of 30, 18 of 20 at a release (19 of 20 in a whole run, with the extra benches); the patched copy's own draw |
| `learn_jump_pair`, learned coefficient | 0xf2084ab9 read back, 0xf5f94a63 in the model | 0xf5f94a63, as the model |
| jump cases after HALT that pass | `learn_jump` (1 of 13) | 9 of 13 |

The project's own checks in that run (`make checks`, `make xreset xreset-netlist`, `make scan-shift`,
`make test-array` and `make handoff` on the ECO round and the patched RTL, `make eco-unchanged`,
`make check-eco-edits`, `make mutant-proofs mutant-proofs-eco bench-eco`, `make listed-misses`,
`make checks-broken`):

| check | result |
|---|---|
| flat timing through the tiles, func and shift, slow and fast | pass: setup +0.700 ns, hold +0.069 ns |
| insertion and skew at all 7,737 flops, flat | pass: 1.565 to 1.855 ns, skew 0.290 ns |
| outline, channels, tile utilization | pass: 2.5000:1, 20.16 um, 58.1% |
| spare clusters; the pins of the edit list | pass at both levels; the spares left reach every logic cell within 212 to 483 um |
| TopMetal2 and its rule TM2.bR | pass: no TopMetal2 shape |
| Liberty views of the ECO round against its layout, within 5% | pass at every corner (tile's views: pass) |
| two abutted instances, every corner | pass: setup +2.290 ns at slow, hold +0.228 ns at fast |
| stricter antenna deck on the ECO round's GDS | pass: no marker |
| four-state reset on the patched RTL and the ECO netlist, array test on the patched RTL | pass |
| scan shift through all nine chains of the ECO round | pass; the nine spare flops of the patch are off the chains, untested in shift |
| hand-off views from the ECO round, SDC read back | pass |
| the tile's round against the release; the edit list against what derives it | pass; pass |
| mutant proofs on the frozen and the patched learner, jump cases on the patched copy | pass |
| listed misses | OPEN: four jump cases that the patched learner fails, as listed |
| each check on its bad input | fails, as it must |

`signoff run --release` on the tile's configuration and on the top's ECO configuration gives SIGNOFF PASS
(run signoff-05).

Open:

- Errata of release 1.3 (integration notes, Time jumps after HALT): while a learned update is pending,
  the master jumps the time by whole frames only, not from, onto or over the local times U - 2 to U, and
  after a jump ahead in the 13 cycles before U sends no ARM or ABORT and writes no learned coefficient in
  the 10 cycles after U. Four jump cases outside these rules fail on the patched learner and stand as
  listed misses in `signoff/pending` (`learn_jump_last`, `learn_jump_early`, `learn_jump_late`,
  `learn_jump_skip`); each disagreement is shown there with its figure. Fixing them needs a second
  comparison of the 48-bit time with U, beyond the spares.
- The nine spare flops of the patch are on no scan chain, so scan shift does not test them.
- The patched copy's mutant draw leaves `held_q[6]` stuck at 0 when `held` keeps its value without a
  proof; `tb/README.rst` gives the argument.
- The extra benches (`learn_jump` and the eight jump cases that pass) are left out at a release, where the
  command counts the design's own bench alone.
- The review of the patch asked for cases that no set holds yet: a reset during a jump or a wait, two
  jumps in a row, a short pulse with a jump, and `lb_valid` high between pulses.
- The top's global route ends two gcell edges one track over their reserve after the tree; the detailed
  route is clean (runs arauca_wfg-08 and arauca_wfg-09).
- The locked cell limits (28,000 a tile and 32,000 at the top) are twice the requirements' estimates and
  bound the netlists from above only. Capture mode, density rules and dynamic drop were not run.

Release 1.2 stays buildable: `git checkout 79cdc37` in a fresh clone, then `make signoff`, builds and
signs it off as recorded in run signoff-04; at any later commit, `make signoff` also builds release 1.2
first, from the frozen RTL and flow. Release 1.1 is commit b8baaa4 (run signoff-03) and release 1.0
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

It runs the model's unit tests, the bench with coverage and mutants at both levels and of the ECO's
configuration, the jump cases on the patched copy, the mutant proofs, the tile through
global placement with the floorplan check, equivalence of the tile's placed netlist and the top's
synthesized netlist with the RTL, the early sign-off of both levels, and the four-instance array test.

| target | what it builds or checks |
|---|---|
| `make wfg_tile-gds wfg_tile-views` | the tile to GDS, its LEF and Liberty views |
| `make arauca_wfg-gds` | the top to GDS |
| `make wfg_tile-signoff`, `make arauca_wfg-signoff` | the full sign-off run of a level |
| `make eco-rtl arauca_wfg_eco-synth` | the patched copy of the RTL (`eco/arauca_wfg.patch`) and its synthesis |
| `make wfg_tile-eco arauca_wfg-eco`, `make eco-signoff` | the ECO rounds from `eco/LEVEL.edits`, and their sign-off |
| `make checks TOP_ROUND=eco` | the project's checks on the top's ECO round (likewise `handoff`, `scan-shift`, `xreset-netlist`) |
| `make signoff` | every level from a clean checkout, the sign-off runs, the ECO rounds and the project's own checks |
| `make test-array` | four chained instances against the model |
| `make xreset`, `make xreset-netlist` | four-state reset check on RTL and netlists |
| `make scan-shift LEVEL=...` | a pattern through every scan chain |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/`, checked |
| `make mutant-equiv`, `make mutant-proofs` | equivalence and SBY proofs of the mutants that no test at the ports sees |
| `make listed-misses` | the failing tests listed in `signoff/pending`, which must still fail |
| `make checks-broken` | each of the project's checks on a bad input, on which it must fail |

`python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/` from the reference model.
