arauca_wfg-10: the top laid out again from the learner's fix
============================================================

Release 2.0 changes the RTL of the top: the learner decides its update by the local time against U
and holds only its write while a pair's products are in flight (design review, section Learner of
release 2.0), and an APB read loads only its half of the feeder's coefficient pins. The tile's RTL is
unchanged. The top was synthesized again and laid out with the floorplan, bands, SRAM places, grid and
spare clusters of release 1.2, on 8 threads. The learner's 62 new or renamed registers (``update_time``,
``write_frame``, ``pair_wait``, ``late_write``, ``before_update`` and the held write's three) were placed
among its other registers in the east of the control band: 60 inside the box that holds the middle 90%
of the learner's registers in each direction (x 1,881 to 2,722 um, y 627 to 1,074 um), the other two 4
and 16 um west of it. They are stitched into the chains like every other flop.

The first layouts of the new RTL showed four things, each mended in the flow before the next:

- The layout mode was not restored after the setup repair in shift mode. The constraints set the
  global ``mode`` as they are read, so the rest of the tree and global-route stages, hold repair and
  their reports included, ran in shift mode (``flow/common.tcl`` now keeps the layout mode aside).
- Both gcell edges over the reserve after the tree in release 1.2 were Metal2 edges in a Metal4
  strap's column. The strap's via stacks to the rails take six of the column's fifteen Metal2 tracks,
  the reserve leaves three, and a tree wire with its double-spacing rule counts as three. The tree now
  routes on Metal3 to TopMetal1 (``clock_layers``), which cleared both on release 1.2's placement at
  about 50 ps of setup. Placed six more times with other seeds, release 1.2's top ended with 0 to 4
  edges over the reserve either way, so the count that remains is mostly noise of the placement.
- Sign-off's slew check failed on the write data net of ``u_coef_ram1``'s ``A_DIN[6]`` and
  ``A_DIN[38]``: 1,706 um from an inv_8, 0.598 ns at slow against the SRAM's 0.595 ns, where the
  layout tool's own extraction gave 0.32 ns. Repair now cuts nets longer than 1,000 um while they are
  placed (``max_wire_length``; 126 nets were longer).
- After the learner's capture fix, sign-off's worst setup path ran from the core reset synchronizer to
  ``u_tile0/rst_core_n`` with 2 ps to spare: repair had put the four tiles' reset pins, which need
  1.36 ns of setup by their views, at the end of a chain of about twenty buffers built for the top's
  3,300 reset pins. ``resize.tcl`` now gives the loads that a level lists (``branch_loads``) a buffer of
  their own before repair.

The tile was rebuilt with the changed stage scripts and is byte for byte release 1.2's: DEF, netlist,
GDS and its four views.

==========================================  =====================  =====================
figure                                      release 1.3 (ECO)      this run
==========================================  =====================  =====================
synthesized cells, registers                15,306, 3,288          15,782, 3,317
cells placed, buffers, hold buffers         26,507, 5,442, 1,224   27,374, 5,843, 1,313
cell area                                   433,460 um2            442,046 um2
setup at slow, hold at fast                 +0.700, +0.069 ns      +1.155, +0.079 ns
worst through the learner, setup and hold   +0.700, +0.146 ns      +1.145, +0.092 ns
flat insertion, skew (slow)                 1.565 to 1.855, 0.290  1.530 to 1.927, 0.397
global route after the tree                 2 edges, 1 track each  2 edges, 2 tracks
two abutted instances, hold at fast         +0.228 ns              +0.350 ns
==========================================  =====================  =====================

The worst setup path now runs from the reference delay line's SRAM into the learner
(``u_refdly_ram`` ``A_DOUT[1]`` to ``reference_i[1]``), and the worst hold path into the sequencer's
scan data. The two edges over the reserve are vertical, at (1,526, 612) um in the feeder band and
(1,037, 871) um in the control band, each with free tracks below the reserve, and the detailed route has
no violation. The figures are from ``signoff run signoff/arauca_wfg.toml -j 8 --record``, ``make
checks`` and the layout's logs (``groute.log``, ``groute.congestion.rpt``); the learner's paths were
timed from and to its registers with sign-off's extraction at each corner, in functional mode.
