arauca_wfg-11: the top's parasitics, reset and scan-enable trees, hold buffers and power
========================================================================================

Release 2.0's top signed off with +1.155 ns of setup slack at the slow corner, and its own route stage
read +0.123 ns in the layout mode. The flow read its timing and wires unlike sign-off, as run
wfg_tile-12 found for the tile: the aim's crosstalk and fitted terms cost 0.92 ns of setup and 0.03 ns
of hold here, the vias had a tenth of their resistance, one nominal extraction served both corners, and
the layout tool's extraction reads 2.1% more capacitance from the kit's rules than OpenRCX does at this
level. The fixes are the tile's (the plan, section Parasitics and repair), with the top's own factor.
The tile of run wfg_tile-12 is 11.34 um lower, and that height went to the feeder band (50 to 58 um of
rows) and the output strip, so the die stays 2,749.95 x 1,099.98 um.

Correlation
-----------

On the routed top, in functional mode, the flow's route-stage parasitics against sign-off's, with one
timer (``scripts/parasitics_correlation.py``):

=================================================  ===========================  ===========================
figure                                             release 2.0                  this run
=================================================  ===========================  ===========================
total resistance, flow over sign-off               0.264                        0.996
total capacitance, flow over sign-off (nominal)    1.027                        1.001
wire delay on nets over 500 um, median ratio       0.371 slow, 0.470 fast       0.968 slow, 0.969 fast
load pins outside 10%, wire delay, slow            2,731 of 2,737               229 of 3,833
load pins outside 10%, slew, slow                  2,046 of 2,737               27 of 3,833
worst setup at slow, flow and sign-off             +0.515 and +1.145 ns         +0.472 and +0.414 ns
worst hold at fast, flow and sign-off              +0.054 and +0.079 ns         +0.028 and +0.027 ns
=================================================  ===========================  ===========================

Per layer, the flow's resistance per um is within 1% of sign-off's on Metal2 to Metal5 and its via
resistance within 1%. The capacitance fits per layer differ by up to 8% (Metal2 +7.6%, Metal4 -4.8%),
while the sum over all nets agrees. The long nets that stay outside 10% are nets of 600 to 1,000 um, such
as the loopback inputs to ``u_learner.loop_q``, along the north SRAM row on Metal5. Their total
capacitance agrees within 2%, but the two extractions build different networks for them (net6949: 15
nodes and 85 coupling capacitors in the flow, 7 nodes and 20 in sign-off), and the timer reads the
coarser network with 1.6 times the wire delay. The worst setup path, the register bank's read-back from
``u_apb.u_regs.address[2]`` to ``core_rdata[7]``, crosses such nets, and the flow reads it 0.058 ns better
than sign-off, 8 ps more than the 0.05 ns that was asked. It is listed in ``signoff/pending``. The
extraction's options (``-max_res`` among them) and the layout tool's older engines did not change the
networks.

Reset and scan-enable trees
---------------------------

Repair had built the core reset as chains of up to 18 buffers and the scan enable up to 15, and in shift
mode, where every path met by 26 ns, its setup repair had also sized cells down for area on paths that
bind in the layout mode. ``flow/planned_trees.tcl`` now builds each as a balanced tree before repair (the
plan, section Reset and scan-enable trees), and the shift mode's repair runs only where that mode misses.

===============================  =====================  =====================
figure                           release 2.0            this run
===============================  =====================  =====================
core reset: loads, buffers       2,856, 522             2,856, 458
core reset: levels               2 to 18                4 (6 with the bypass mux's and the tiles' branch)
APB reset: buffers, levels       19, 1 to 3             17, 3
scan enable: loads, buffers      3,362, 777             3,362, 535
scan enable: levels              up to 15               4 (5 with the port buffer)
least buffers, fanout 8          409, 15, 482           409, 15, 482
recovery, func slow and fast     +1.481, +4.861 ns      +4.695, +6.017 ns
removal, func slow and fast      +0.881, +0.308 ns      +1.173, +0.445 ns
===============================  =====================  =====================

The figures are from ``scripts/breakdown.py`` and sign-off's timing reports. The levels counted there
include the root's own cell. In shift mode the resets come from their ports under the 40 ns bound and
have no removal check; they met it by over 30 ns at both releases.

The scan enable is timed in shift mode now, which leaves it free (the plan, section Scan). The tester
changes it within the 10 ns input budget, and the worst path, to the clock gate of ``u_apb.u_regs``, meets
the next edge with 25.3 ns to spare; the enable reaches the flops 1.6 ns after the port. Its leaves are
``sg13g2_buf_2``, and no repair sped it up, since the layout stages leave its setup out. That exception
stood in the constraints' layout mode at first, and the tile's timing views, which are written in that
mode, then had no setup arc on ``scan_en``: the views check failed on it at every corner, and the top's
shift mode would not have timed the tiles' pins. It now comes from the flow's settings
(``shift_settled_inputs``), and the views keep the arc; the layouts were byte for byte the same.

Hold buffers
------------

=============================================  ===========  ==========
first hold buffer in front of                  release 2.0  this run
=============================================  ===========  ==========
SRAM data, address, mask and enable pins       553          75
sample outputs smp0 to smp3                    229          0
flop D pins, scan SD pins, logic inputs        514          0
other ports                                    1            0
total                                          1,297        75
=============================================  ===========  ==========

Three causes, found in the stages' hold repairs and the sign-off paths:

* The layout tool's hold repair padded ends that met the 0.05 ns margin by a little more, for coupling
  and variation that sign-off does not model. The sample outputs met hold by 0.12 to 0.14 ns without
  their two buffers each. It now pads only the ends that miss the margin.
* Hold was repaired on the slow corner's capacitance, which slows the top's clock tree at the fast
  corner more than the tiles' views. It is now repaired on the fast corner's copy of the rules, with the
  port budgets measured again on those wires.
* The SRAMs ask 0.26 to 0.37 ns of hold at the fast corner on their address, data and mask pins, more
  than a flop's clock-to-output, and the tree clocked them with their launching registers (0.66 to
  0.76 ns against 0.68 to 0.72 ns). Their clock pins now hang two levels up the tree, about 0.15 ns
  earlier at the fast corner, which the write paths' setup allows (+0.44 ns at slow into
  ``u_coef_ram0``) and the read paths gain. One level took the SRAM pins' buffers from 279 to 238, two to
  110 before the other fixes. The 75 that remain stand at SRAM pins whose launching register is close
  by, where 0.15 ns is not enough; a third level would take the clock pins onto nets at the fanout limit.

Power and cells
---------------

==============================================================  =========  ====
step (instance power at the workload, slow)                     power mW   kept
==============================================================  =========  ====
release 2.0                                                     75.66
timing and parasitics as sign-off reads them, both levels       73.5       yes
the tile sized down on its global routes                        73.1       yes
leaves ``sg13g2_buf_2``, the rules' factor, the tile's outline  72.0       yes
wider leaf clusters at the top (150 um), at the second step     no change  no
the top sized down on its global routes as well                 71.8       yes
the hold repair and the new outline (this run)                  71.5
==============================================================  =========  ====

======================================  =====================  =====================
top's own power at slow (mW)            release 2.0            this run
======================================  =====================  =====================
clock tree                              3.328                  3.004
registers                               5.294                  5.410
combinational logic                     0.190                  0.228
timing buffers                          0.532                  0.231
hold buffers                            0.037                  0.000
slew and length repair                  0.154                  0.125
port buffers                            0.021                  0.035
SRAMs                                   2.916                  2.914
spare cells                             0.167                  0.167
top's own total                         12.643                 12.116
four tiles                              63.02                  59.39
instance                                75.66                  71.51
======================================  =====================  =====================

======================================  =====================  =====================
placed cells by cause                   release 2.0            this run
======================================  =====================  =====================
logic, scan gates                       12,343, 8              11,541, 8
registers, clock gates                  3,317, 33              3,317, 33
clock tree                              774                    903
scan-enable tree                        777                    535
reset trees                             541                    475
timing buffers                          4,749                  2,485
hold buffers                            1,297                  75
slew and length repair                  967                    544
port buffers                            389                    389
diodes                                  679                    678
spares, ties                            540, 960               540, 960
SRAMs, tiles                            7, 4                   7, 4
total                                   27,385                 22,494
======================================  =====================  =====================

The registers' own power rose by 0.12 mW, since they now drive the long nets that the removed buffers
drove. The fanout limit alone would need 469 buffers for the 3,270 clock sinks and 33 gates in four
levels; the tree has 879 in ten, since the leaf clusters span 100 um at most and the top's registers are
balanced to the tiles' flops 1 ns behind their pins. The timing buffers into SRAM pins (475) serve the
write data and address nets that run across the SRAM rows.

Global route
------------

After the tree, the global route leaves six gcell edges one track over their reserve, two on Metal2 and
four on Metal3, at the mouth of the south row's gap west of ``u_steer_ram`` and under its pin edge in
the feeder band (x 1,282 to 1,606 um, y 641 to 735 um), where the tightest area reads 133% of what the
router can fill. The incremental rounds end with two such edges, each with free tracks below the reserve,
and the detailed route has no violation. Placements of this flow gave 0 to 6 such edges from change to
change, and a south row with 140 um gaps instead of 120 um gave 4, so the count is kept as a listed miss
with this figure rather than chased further.

Results
-------

================================  ===================  ===================
figure                            release 2.0          this run
================================  ===================  ===================
setup at slow (top, flat)         +1.155, +1.155 ns    +0.414, +0.414 ns
hold at fast (top, flat)          +0.079, +0.079 ns    +0.027, +0.027 ns
cells placed, buffers             27,385, 6,617        22,494, 4,357
hold buffers                      1,297                75
power, instance                   75.66 mW             71.51 mW
global route after the tree       2 edges              6 edges, one track each
================================  ===================  ===================

The figures are from ``signoff run signoff/arauca_wfg.toml -j 8 --record`` on the dev build that release
2.1 rebuilds, ``make checks`` for the flat timing, the layout's logs and ``scripts/breakdown.py``. Every
flow stage ran on 8 threads. The steps of the power table were each judged with ``signoff run --only
power``.
