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

Release 3.2 is commit d5d42be. It mends the reset crossings: neither reset clears a word that the other
clock or an SRAM samples, and every SRAM's enable and write enable can only fall when a reset arrives,
whatever order its clear reaches the registers in (specification, Resets). The held APB words, the held
response, the SRAMs' address, data and mask registers and the learner's update word have no reset, and
copies without reset of the read and fetch flags select the SRAMs' pins and hold off their write
enables and grants. The top was synthesized, placed and routed again from the new RTL (run
arauca_wfg-15), and the tile is release 3.1's. Both levels are signed off on their filled GDS at the
150 MHz grade (6.6667 ns), which covers the specification's 137.5 MHz. Density fill is as at release 3.1
(plan, section Fill): the kit's density rules pass at both levels, but for the TopMetal rules that belong
to the level above, which stand open in their own runs.

| target | limit | tile | instance |
|---|---|---|---|
| core clock, specification | 137.5 MHz (7.2727 ns) | covered by the grade | covered by the grade |
| core clock, 150 MHz grade, setup at slow | 6.6667 ns | +0.571 ns | +0.354 ns (flat through the tiles +0.354 ns) |
| hold at fast | 0.05 ns uncertainty | +0.056 ns | +0.030 ns (flat +0.030 ns) |
| the same with every fill piece tied to VSS: setup at slow, hold at fast | | +0.433 ns, +0.050 ns | +0.298 ns, +0.035 ns (flat +0.295 ns, +0.035 ns) |
| scan test at 25 MHz (shift mode), setup and hold | | +24.11 ns, +0.056 ns | +22.19 ns, +0.030 ns (flat) |
| samples a cycle (four tiles) | 4.0 | | 4.0 (bench workload at 6.6667 ns) |
| start latency | at most 22 cycles | | 20 cycles, every element and strap |
| sync pass-through | at most 3 cycles | | 2 cycles |
| clock insertion at every flop | at most 4.6 ns | | 1.630 to 2.056 ns (flat, 8,067 flops), 1.671 to 2.165 ns with the fill tied to VSS |
| clock skew | at most 0.7 ns | | 0.426 ns (flat), 0.495 ns with the fill tied to VSS |
| tile utilization | 58% (57.5 to 58.49%) | 58.2% | |
| outline | 2.5:1, channels at most 25 um | 576.00 x 574.56 um | 2,749.95 x 1,099.98 um, channels 20.16 um |
| static IR drop at slow, fed where the level above crosses | 1.5% a level | 0.094% (0.096% with the fill's bound) | 0.092% at the workload, 0.117% in a memory test |
| router DRC, DRC and LVS decks on the filled GDS | clean | clean | clean |
| density rules of the kit, global and in windows | pass | pass, but for TopMetal1 and TopMetal2 (level above) | pass, but for TopMetal2 (chip) |
| power at the workload, slow corner | 150 MHz: at most 81.9 mW | 16.55 mW (16.89 mW with the fill's bound) | 79.41 mW (79.54 mW with the fill's bound), memory test idle |
| global route after the tree | no overflow | none | two gcell edges one track over their reserve (open) |
| two abutted instances at 150 MHz | every corner | | setup +0.430 ns at slow, hold +0.498 ns at fast |
| a reset whose clear reaches registers in any order | tables kept, held words still | | 2,039 trials pass (`make reset-skew`) |

The figures are from the dev build of runs wfg_tile-13 (the tile is unchanged) and arauca_wfg-15
(`signoff run`, `make checks`, `make reset-skew`, `make density`, `make check-fill-bound`, the test power
run, the model's and the project's own benches at 6.6667 ns), and the release run signoff-11 rebuilt
them from an empty build folder.

The worst setup path at 150 MHz is, in the tile, a partial product of the complex multiply
(`in_coef_re[2]` to `u_cmul.i_re_low[23]`, +0.571 ns), and at the top a read of the descriptor table into
the sequencer's pin register (`u_desc_ram.u_macro` to `u_sequencer.desc_rdata[29]`, +0.354 ns flat), the
SRAM's access and a short wire. With the fill tied to VSS it is an APB read of a coefficient into the
held response (`u_feeder.coef1_high_pins[7]` to `u_apb.u_regs.core_rdata[7]`, +0.295 ns flat).

Sign-off's extraction does not see fill, and the layout flow's does (run fill-01), so the timing with the
fill is bounded, not measured: every fill piece is written into a copy of the DEF as a stripe of VSS,
which the sign-off extraction then couples to each wire in full, at every corner. Floating fill couples
less. The drop with the bound is the release's scaled by the bound's power, since the fill carries no
current.

Release 3.1 beside release 3.2:

| figure | release 3.1 (111b607, runs arauca_wfg-14, signoff-10) | release 3.2 (runs arauca_wfg-15, signoff-11) |
|---|---|---|
| setup at slow: tile, top, flat | +0.571, +0.386, +0.386 ns | +0.571, +0.354, +0.354 ns |
| the same with the fill tied to VSS | +0.433, +0.184, +0.184 ns | +0.433, +0.298, +0.295 ns |
| hold at fast: tile, top, flat | +0.056, +0.027, +0.027 ns | +0.056, +0.030, +0.030 ns |
| power at slow, workload: instance, tile | 79.07, 16.55 mW | 79.41, 16.55 mW |
| static drop at slow: tile, top | 0.094%, 0.117% at the workload, 0.119% in a memory test | 0.094%, 0.092% at the workload, 0.117% in a memory test |
| clock insertion and skew (flat) | 1.563 to 1.839 ns, 0.276 ns (8,059 flops) | 1.630 to 2.056 ns, 0.426 ns (8,067 flops) |
| two abutted instances: setup at slow, hold at fast | +0.444, +0.386 ns | +0.430, +0.498 ns |
| capture in scan mode at the core clock, fastest | 159.2 MHz (6.281 ns) | 158.4 MHz (6.313 ns) |
| instance during a memory test, slow, 150 MHz, tiles idle | 47.7 mW | 48.2 mW |
| global route after the tree | one gcell edge one track over | two gcell edges one track over |
| top's cells placed, without fill | 24,179 | 24,678 |
| top's timed and excepted endpoints (sign-off) | 28,625, 7,274 | 27,935, 6,544 |
| reset trials of `make reset-skew` (seed 1) | 95 of 2,039 fail | all 2,039 pass |
| DRC and LVS run times on the filled GDS: tile, top | DRC 565 s, 2,626 s, LVS 286 s, 1,107 s | DRC 315 s, 2,334 s, LVS 132 s, 903 s (run signoff-11) |

Cells are counted by `scripts/breakdown.py`. The registers without reset end no recovery path, so the
top has fewer timed and excepted endpoints.

Open:

- The top's global route after the tree leaves two gcell edges one track over their reserve, with free
  tracks, one above the other in the column of release 3.1's edge (runs arauca_wfg-14 and
  arauca_wfg-15). The detailed route is clean. Listed in `signoff/pending`.
- The kit's global TopMetal2 minimum (TM2.c, 25%) is the chip's, and the tile's TopMetal1 and TopMetal2
  minimums are the level above's. They fail in the density runs of their levels, where they stand in
  `signoff/pending`, and the integration notes say what the chip adds.
- Timing with the fill rests on a bound with the fill grounded, since sign-off's extraction does not
  see fill. The tile's bound has 0.43 ns of setup at slow left and the top's 0.30 ns.
- 202 of the 4,448 load pins on release 3.2's top nets over 500 um differ from sign-off's wire delay by
  more than 10% at slow, since the two extractions build different RC networks for long wires. The
  flow's worst setup and hold lie within 0.001 and 0.003 ns of sign-off's (run arauca_wfg-15). Listed in
  `signoff/pending`.
- Three mutants of the top's draw survive with proofs from earlier releases, and the fourth, `u_mbist`'s
  broadcast address bit, has its own proof (`make mutant-proofs`, tb/README.rst). The sign-off command
  still counts it as a survivor (26 of 30). The proofs start the registers without reset of both copies
  equal, since both stand for one chip from one power-up state.
- The reset trials reset the core during a pulse only in one instance at position 0, at `clk_core`
  edges, and try no APB reset in a pulse, no HALT, ABORT or second pulse start, no LFSR code, no APB
  access at the learner's update and no capture read while the capture runs (tb/README.rst, Reset skew).
  They run on the synthesized netlist, without delays.
- `A_BIST_EN` is bounded by `set_max_delay` and `set_min_delay`; the timer warns that the pins are not
  valid endpoints (STA-1551) and times them as internal path endpoints. The hand-off check counts those
  14 warnings apart when it reads the hand-off SDC back; the chip's timer will print them too.
- The specification keeps two bounds on jumps and one rule for jumps by part of a frame, which the model
  enforces, and three equivalence proofs of `make mutant-equiv` end without an answer, as before. The
  sequencer's harness now holds the memory test's code-table reads off, because with them the checker
  reported a difference at `code_rdata[13]` that its own trace did not show; the SBY proof of the same
  mutant covers those reads.
- The locked cell limits (28,000 a tile and 32,000 at the top) are twice the requirements' estimates and
  bound the netlists from above only. Dynamic drop is not run, since no tool for it is installed here.

Release 3.1 stays buildable: `git checkout 111b607` in a fresh clone, then `make signoff` (run
signoff-10). Release 3.0 is commit d8d40a3 (run signoff-09), release 2.2 commit 136ac44 (run
signoff-08), release 2.1 commit 86299c6 (run signoff-07), release 2.0 commit cf5ec53 (run signoff-06),
release 1.3 commit 6fa7c83 (run signoff-05), release 1.2 commit 79cdc37 (run signoff-04), release 1.1
commit b8baaa4 (run signoff-03) and release 1.0 commit 9f70dc0 (run signoff-02).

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
tile and of the top's synthesized netlist, the reset skew trials of that netlist and their broken copy,
and the four-instance array test.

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
| `make reset-skew`, `make reset-skew-broken` | resets whose clear reaches some registers a fraction of a cycle early, on the synthesized top |
| `make scan-shift LEVEL=...` | a pattern through every scan chain |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff/`, checked |
| `make mutant-equiv`, `make mutant-proofs` | equivalence and SBY proofs of the mutants that no test at the ports sees |
| `make listed-misses` | the failing tests listed in `signoff/pending`, which must still fail |
| `make checks-broken` | each of the project's checks on a bad input, on which it must fail |

`python3 model/gen_vectors.py` regenerates the bench's vectors in `tests/cases/` from the reference model.
