wfg_tile-01: first synthesis and placement
==========================================

The first run of the tile RTL through synthesis, floorplan, scan swap, power grid, global
placement and scan stitching (``make wfg_tile-place wfg_tile-report``). Timing is func mode at
the slow corner, with 5% derates, the setup uncertainty of 0.2182 ns, ideal clocks and
placement parasitics from the platform's layer values.

Synthesis gave 10,258 cells and 1,086 registers in 144,147 um2, about half of the plan's
estimate of 300,000 um2 after the tree and repair. The plan counted some 2,300 flops per
tile, and the RTL has 1,086. Scan flops add 15,764 um2. With 10% for the tree and repair and
58% utilization the floorplan script made a core of 550.56 x 551.88 um (die 565.92 x 567.00
um) instead of the plan's 756 x 728 um.

=================== ==========
figure               value
=================== ==========
setup WNS            +0.646 ns
setup TNS            0
cells                10,796
cell area            165,270 um2
utilization          54.4%
scan chains          2 x 543
=================== ==========

The worst register path runs through one CORDIC stage, two iterations from
``u_cordic.iteration[6].residual.stage.z_held`` to ``u_cordic.iteration[8].stage.y_held``,
at about 6.5 ns of logic. The tile's port paths have over 1 ns to spare, the reset tree
included. Both modes pass the check for gaps in the constraints, and the floorplan check
passes.

Not yet run: clock tree, routing and every check that needs them.
