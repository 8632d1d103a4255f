wfg_tile-03: room for the tree and repair
=========================================

In run 02 placement alone grew the cell area by 8%, so the 10% that the floorplan kept for
the clock tree and all repair was nearly gone before the tree. We raised the allowance
(``repair_growth`` in ``flow/wfg_tile/settings.tcl``) to 14%. The core follows from the
synthesized area as

    (144,174 um2 cells + 15,764 um2 scan) x 1.14 / 0.58 = 314,360 um2

which the floorplan script rounds to 560.64 x 559.44 um on the site and row grid (die 576.00 x
574.56 um with the 7.68 and 7.56 um margins).

==================== ================== ==================
figure               run 02             run 03
==================== ================== ==================
core                 550.56 x 551.88 um 560.64 x 559.44 um
setup WNS            +0.179 ns          +0.102 ns
setup TNS            0                  0
cells                11,337             11,325
cell area            171,715 um2        171,686 um2
utilization          56.5%              54.7%
==================== ================== ==================

Setup slack moved from +0.179 to +0.102 ns with the new placement. That is within the spread
of one placement to the next, and the worst path is still a CORDIC stage. The allowance is
to be checked against the area after the clock tree and hold repair, where utilization
should come out near 58%.
