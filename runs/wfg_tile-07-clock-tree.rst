wfg_tile-07: clock tree and global route
========================================

The flow ended at the repaired placement of run 06. We added the clock tree stage
(``flow/cts.tcl``) and the global route (``flow/global_route.tcl``), with their settings in
``flow/wfg_tile/settings.tcl``. The tree starts at the ``clk_core`` pin at the centre of the
north edge. The kit's Liberty limits every net to a fanout of 8, clock nets included, so the
leaf clusters hold at most 8 sinks, and the skew is bounded to 0.15 ns so that the tree builder
does not spend it on data paths. Once the tree stands, the constraints are read again with
``::clock_tree_built`` set, so the port budgets count from the mean clock arrival at the
registers. Setup and hold are then repaired at the slow and fast corners together, with a
setup margin of 0.05 ns and a hold margin of 0.05 ns.

The tree has 210 buffers over 1,113 sinks, 6 to 7 levels deep, with 173 leaf buffers. At the
slow corner the registers see 0.976 to 0.995 ns of latency (18.6 ps of skew) and at most
113 ps of clock slew. The pipeline clock gate ``u_pipeline_gate`` sits behind the root buffer,
0.85 ns ahead of the registers, and its gated branch is balanced to the free one. Hold repair
found 94 endpoints under the margin, 78 of which met hold and missed only the margin, and added
101 buffers, most of them on the short scan paths from one flop's Q to the next one's SCD.

The global route keeps signals on Metal2 to Metal4 (Metal5 carries the tile's supply pins),
with 65% of Metal2's capacity held back for pin access and 15% of Metal3 and Metal4. The first
routes overflowed by 195 tracks on 155 gcell edges, and four more rounds cleared them all.
Repair on the routes added 106 buffers for slew and load on long nets, resized 477 cells for
setup and added one more hold buffer.

The worst setup path at both stages is the reset's recovery check, which enters at 55% of the
period and fans out to all 1,113 flops through nine buffers:

.. code-block:: text

   rst_core_n (in)                                   5.08
   rebuffer613/X (sg13g2_buf_8)                      5.28
   ...
   rebuffer597/X (sg13g2_buf_2)                      7.52
   in_coef_re[14]$_DFF_PN0_/RESET_B                  7.54 arrival, 7.77 required
   slack (MET)                                       0.23

==================== =============== =============== ===============
figure                resize           cts              groute
==================== =============== =============== ===============
setup WNS             +0.353 ns        +0.227 ns        +0.214 ns
setup TNS             0                0                0
hold WNS              +0.049 ns        +0.051 ns        +0.057 ns
overflow              -                -                0
cells                 12,514           12,835           12,942
cell area             181,476 um2      184,969 um2      185,123 um2
utilization           55.0%            56.0%            56.1%
==================== =============== =============== ===============

The resize column times ideal clocks in func mode, the later ones the built tree in layout
mode (scan enable free) at both corners, all under the sign-off aim of the flow's reports. With
no overflow and timing met at the global route, the tile went on to detailed routing (run 08).
