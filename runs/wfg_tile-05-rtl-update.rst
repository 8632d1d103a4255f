wfg_tile-05: revised tile RTL at placement
==========================================

The tile RTL was revised (the phase stage and the CORDIC's ports). Synthesis gave 10,455
cells and 1,062 registers in 145,021 um2, and the floorplan script sized the core to
561.60 x 563.22 um (die 576.96 x 578.34 um). After placement and scan stitching, func mode at
the slow corner reads

==================== ===============
figure                value
==================== ===============
setup WNS             -0.006 ns
setup TNS             -0.012 ns
cells                 11,352
cell area             170,318 um2
utilization           53.8%
scan chains           2 x 531
==================== ===============

The two failing endpoints are the CORDIC's last stage, which rounds and saturates
(``u_cordic.iteration[14].residual.stage.z_held`` to ``u_cordic.sample_q[13]``), and the
complex multiply's product sum (``u_cmul.i_re_low`` to ``u_cmul.i_re[31]``). On the first, an
``o21ai_1`` drives 40 fF into the flop with a slew of 0.59 ns, which costs 0.5 ns of setup
time. That is for the timing repair after placement to mend, which is not yet a stage of the
flow.

We also placed the same grid at three densities with four seeds each (layout mode, scan
enable free):

=========== ======== ======== ======== ======== ========
density      seed 1   seed 2   seed 3   seed 4   mean
=========== ======== ======== ======== ======== ========
0.60         +0.071   -0.053   +0.106   +0.109   +0.058
0.65         +0.051   +0.156   +0.165   +0.220   +0.148
0.70         +0.204   +0.251   -0.054   +0.279   +0.170
=========== ======== ======== ======== ======== ========

The seed moves the slack by up to 0.3 ns, more than the density does between 0.65 and 0.70,
so the density stays at 0.65. A tile that is within a few tens of picoseconds at placement
under the sign-off aim has no margin for the clock tree's skew. Timing repair at placement
and after the tree is the next step, and if it leaves the CORDIC's last stage short, the
rounding can move into its own stage only with the latency budget's agreement.
