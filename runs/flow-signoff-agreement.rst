flow-signoff-agreement: final timing read as sign-off reads it
==============================================================

At release 1.0 the flow's last timing reports read far worse than sign-off on the same layout.
The tile's functional report gave 0.209 ns of setup slack at the slow corner where sign-off read
+0.733 ns, and the top's gave -0.055 ns where sign-off read +0.951 ns. Hold at the fast corner
came out 0.02 ns low at the tile and 0.07 ns low at the top. This run finds why and changes the
final stage's reporting alone (``flow/final.tcl``, ``flow/report.tcl``). The layouts are
unchanged, and the final DEF, netlist, SDC and SPEF came out byte for byte as before.

Causes
------

We read the worst paths of both tools side by side, and then compared the slack of every
endpoint. Both time exactly the same endpoints (6,818 at the tile, 21,447 at the top in
functional mode), so no arc is missing, and both use the SDC's 5% derates and remove the
clock's common path. Three things differed.

The sign-off aim was on. The constraints hook turns it on for every stage, and the database
keeps it, so the final reports inherited its margins on data. On the tile's reset recovery path
the clock paths agreed within 0.03 ns, while the data path took 2.49 ns in the flow (before) and
2.00 ns in sign-off. From the flow's functional report::

                              4.00    5.03 ^ input external delay
         2    0.04    0.05    0.20    5.27 ^ rebuffer613/X (sg13g2_buf_8)
                                      7.52   data arrival time

and from sign-off's::

                                  4.0000    5.0557 ^ input external delay
         2   43.4318    0.0533    0.1423    5.2383 ^ rebuffer613/X (sg13g2_buf_8)
                                            7.0592   data arrival time

At the top the SRAM's clock to output read 6.35 ns in the flow and 5.48 ns in sign-off, which is
most of the top's setup miss on ``u_code_ram`` to ``u_sequencer.code_rdata[0]``.

The port budgets were measured before the extracted wires were in. The constraints are read
with the database, so the mean clock arrival that each port counts from, and the register
nearest to it, were taken on a clock tree without wires, and kept when the SPEF came. The input
delay of ``pos_strap[1]`` counted from 1.837 ns. Measured again on the extracted wires, the
reference register's clock arrives at 1.759 ns, and the bounds group moves from -2.1% to -1.1%
of the period.

Both corners took the nominal extraction. Sign-off times the slow corner at 1.12 times the
nominal capacitance and the fast corner at 0.88 times it, since the kit's rules are nominal only.

Fix
---

The final stage still extracts ``final.spef`` at the nominal corner, and now also writes
``final.slow.spef`` and ``final.fast.spef``, whose capacitance unit is scaled by 1.12 and 0.88.
Once its database is written, it reads one copy for each corner, reads the constraints again so
that the port budgets count from the extracted clock arrivals, and turns the aim off through the
layout tool's hook for the timing views (``tools/README.rst``). The reports by mode do the same
after loading the final database. They also list the worst slack of each group, setup at slow
and hold at fast, with one path for each endpoint. The groups are every clock's register paths,
its paths from inputs, to outputs, and its resets (recovery and removal), and the paths bounded
by ``set_max_delay``.

Results
-------

Sign-off's figures are its slack for every endpoint from
``signoff run signoff/LEVEL.toml --only timing -j 4 --out build/agree_LEVEL``, grouped as the
reports group them. They equal those of the release's whole sign-off runs. The script that grouped
them is not part of the project. Before is the previous reading of the same layout, grouped the
same way. The differences are in % of the group clock's period (the bounds take the core
clock's), and the goal was 2%.

wfg_tile:

====== ================= ========== ========= ========= ======= ========= =======
mode   group             check       sign-off    before    diff     after    diff
====== ================= ========== ========= ========= ======= ========= =======
func   clk_core          setup slow     1.281     0.209   -14.7     1.203    -1.1
func   clk_core          hold fast      0.134     0.128    -0.1     0.134    +0.0
func   clk_core inputs   setup slow     2.330     2.259    -1.0     2.329    -0.0
func   clk_core inputs   hold fast      0.077     0.060    -0.2     0.078    +0.0
func   clk_core outputs  setup slow     2.268     1.897    -5.1     2.193    -1.0
func   clk_core outputs  hold fast      0.143     0.098    -0.6     0.121    -0.3
func   clk_core resets   setup slow     0.733     0.257    -6.5     0.705    -0.4
func   clk_core resets   hold fast      0.110     0.063    -0.6     0.110    +0.0
shift  clk_core          setup slow    33.027    31.844    -3.0    32.949    -0.2
shift  clk_core          hold fast      0.134     0.128    -0.0     0.134    +0.0
shift  clk_core inputs   setup slow    28.075    28.002    -0.2    28.074    -0.0
shift  clk_core inputs   hold fast      0.077     0.060    -0.0     0.078    +0.0
shift  clk_core outputs  setup slow    28.014    27.652    -0.9    27.938    -0.2
shift  clk_core outputs  hold fast      0.143     0.098    -0.1     0.121    -0.1
shift  clk_core resets   setup slow    26.478    25.991    -1.2    26.450    -0.1
shift  clk_core resets   hold fast      0.110     0.063    -0.1     0.110    +0.0
====== ================= ========== ========= ========= ======= ========= =======

arauca_wfg:

====== ================= ========== ========= ========= ======= ========= =======
mode   group             check       sign-off    before    diff     after    diff
====== ================= ========== ========= ========= ======= ========= =======
func   bounds            setup slow     2.590     1.078   -20.8     2.513    -1.1
func   clk_apb           setup slow    16.943    15.904    -5.2    16.911    -0.2
func   clk_apb           hold fast      0.164     0.151    -0.1     0.166    +0.0
func   clk_apb inputs    setup slow     8.782     8.585    -1.0     8.774    -0.0
func   clk_apb inputs    hold fast      0.098     0.048    -0.3     0.100    +0.0
func   clk_apb outputs   setup slow     8.828     8.572    -1.3     8.797    -0.2
func   clk_apb outputs   hold fast      0.150     0.110    -0.2     0.138    -0.1
func   clk_apb resets    setup slow     6.232     6.038    -1.0     6.218    -0.1
func   clk_apb resets    hold fast      0.278     0.224    -0.3     0.281    +0.0
func   clk_core          setup slow     0.951    -0.055   -13.8     0.925    -0.4
func   clk_core          hold fast      0.071     0.001    -1.0     0.073    +0.0
func   clk_core inputs   setup slow     1.363     0.272   -15.0     1.348    -0.2
func   clk_core inputs   hold fast      0.104     0.088    -0.2     0.105    +0.0
func   clk_core outputs  setup slow     2.085     1.444    -8.8     1.978    -1.5
func   clk_core outputs  hold fast      0.200     0.071    -1.8     0.128    -1.0
func   clk_core resets   setup slow     2.326     1.140   -16.3     2.255    -1.0
func   clk_core resets   hold fast      0.366     0.271    -1.3     0.372    +0.1
shift  bounds            setup slow    34.368    33.375    -2.5    34.287    -0.2
shift  clk_apb           setup slow    36.343    35.251    -2.7    36.311    -0.1
shift  clk_apb           hold fast      0.164     0.150    -0.0     0.166    +0.0
shift  clk_apb inputs    setup slow    27.220    26.779    -1.1    27.207    -0.0
shift  clk_apb inputs    hold fast      0.098     0.047    -0.1     0.100    +0.0
shift  clk_apb outputs   setup slow    28.070    27.664    -1.0    28.031    -0.1
shift  clk_apb outputs   hold fast      0.150     0.110    -0.1     0.138    -0.0
shift  clk_apb resets    setup slow    37.240    36.482    -1.9    37.201    -0.1
shift  clk_core          setup slow    32.697    31.603    -2.7    32.671    -0.1
shift  clk_core          hold fast      0.071    -0.002    -0.2     0.073    +0.0
shift  clk_core inputs   setup slow    26.709    25.553    -2.9    26.693    -0.0
shift  clk_core inputs   hold fast      0.104     0.083    -0.1     0.105    +0.0
shift  clk_core outputs  setup slow    27.105    26.055    -2.6    26.919    -0.5
shift  clk_core outputs  hold fast      0.200     0.071    -0.3     0.128    -0.2
shift  clk_core resets   setup slow    33.886    32.237    -4.1    33.766    -0.3
====== ================= ========== ========= ========= ======= ========= =======

In shift mode the resets bypass their synchronizers and have no removal check in either tool.

Two differences remain, both on the safe side for setup. The layout tool's extraction reads more
wire capacitance than sign-off's (55.3 against 52.4 pF at the tile, 416.9 against 406.5 pF at
the top, nominal), so long paths at slow read up to 1.1% of the period low. In a trial session
that read sign-off's own parasitics instead, every group but the outputs agreed within 0.2%. The
other difference is at the output ports. With both corners in one session, the reference
register of the mean arrival is the one nearest the mean at both corners together, while
sign-off picks it at each corner on its own (at the tile,
``u_cordic.iteration[8].residual.stage.z_held[0]`` against ``u_cmul.i_re_low[11]`` at slow). The
clock path that it shares with the launching register then differs, and the output groups read
up to 1.5% of the period low. The largest difference at a single endpoint is -0.20 ns, on the
sync bus outputs at the top's east edge, where both effects add.

The final report in layout mode (``final.rpt``) now reads +0.705 ns of setup and +0.078 ns of
hold at the tile, and +0.445 ns and +0.073 ns at the top (before 0.163 and 0.060, -0.094 and
-0.006). Its setup figure at the top is the free scan enable's path into ``u_tile1`` timed at
the functional period, which is a path of that mode alone.

Release 1.1: one corner a session, on sign-off's extraction
------------------------------------------------------------

On the layouts of release 1.1 (runs wfg_tile-10 and arauca_wfg-08) the reports above still read
the top's functional outputs 2.3% of the period low (1.873 ns against 2.042 ns on
``u_sync.delay[2][47]`` to ``scan_out[4]``), over the 2% that the flow must keep to. Loading one
corner a session alone, as sign-off does, moved that figure by less than 0.01 ns, so the reference
register was not the cause there. The path's last buffer drives a long net to the north edge,
whose capacitance the layout tool's extraction reads 8.5% above sign-off's (0.130 against 0.120
pF at the slow corner). The final reports now run one session for each mode and corner
(``build/LEVEL/final.MODE.CORNER.rpt``, joined into ``final.MODE.rpt``) and read the sign-off
command's own extraction of that corner, which its parasitics check writes for the views
already. The final stage's own extraction stays for ``final.rpt`` and the hand-off.

Against the whole sign-off runs of both levels, by the kinds of check that sign-off reports
(flow minus sign-off, in % of the period):

========== ====== ============== ======= ======= ==========
level      mode   check          flow    signoff diff (%)
========== ====== ============== ======= ======= ==========
wfg_tile   func   setup, slow    1.352   1.352   -0.00
wfg_tile   func   recovery       0.793   0.794   -0.01
wfg_tile   func   output setup   2.064   2.154   -1.23
wfg_tile   func   hold, fast     0.083   0.083   +0.00
wfg_tile   func   removal        0.094   0.094   -0.00
wfg_tile   func   output hold    0.122   0.143   -0.30
wfg_tile   shift  setup, slow    28.070  28.070  +0.00
wfg_tile   shift  output setup   27.809  27.899  -0.22
wfg_tile   shift  hold, fast     0.083   0.083   +0.00
arauca_wfg func   setup, slow    0.992   0.993   -0.02
arauca_wfg func   recovery       2.293   2.294   -0.01
arauca_wfg func   output setup   1.932   2.042   -1.52
arauca_wfg func   hold, fast     0.067   0.067   -0.00
arauca_wfg func   removal        0.277   0.277   +0.01
arauca_wfg func   output hold    0.110   0.144   -0.47
arauca_wfg shift  setup, slow    26.558  26.557  +0.00
arauca_wfg shift  recovery       33.587  33.587  +0.00
arauca_wfg shift  output setup   27.026  27.180  -0.38
arauca_wfg shift  hold, fast     0.067   0.067   -0.00
========== ====== ============== ======= ======= ==========

The flow's figures are the worst of its groups that sign-off's check covers: setup over the
clocks, their inputs and the bounds, recovery and removal over the resets, and the output checks
over the outputs. Every group agrees within 1.6% of the period, and the register paths within
0.02%. The outputs keep a difference of up to 1.5%, which this run did not trace further. The
percentages of shift mode are of its 40 ns period.

Not run
-------

For release 1.0's layouts, the whole sign-off was not run again, only its timing group on both
levels, and the GDS was not streamed again. The earlier stages' reports (placement, clock tree,
routes) still read with the aim, as they did. For release 1.1 the comparison is with the whole
sign-off runs of both levels on the same layouts.
