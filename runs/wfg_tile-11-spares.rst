wfg_tile-11: spare cells and port buffers
=========================================

The tile now carries 16 clusters of spare cells (``flow/spares.tcl``, settings in
``flow/wfg_tile/settings.tcl``), fixed on a 4 x 4 grid before global placement, so that the placer
spreads the logic round them. A cluster is 15 cells and 199.6 um2, so the spares take 3,193 um2. The
floorplan adds that area to the grown logic before it divides by 58%, since no repair grows a spare. The
core went from 564.96 x 567.00 um to 569.76 x 570.78 um (151 rows).

The first whole sign-off run on the new layout failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

``buffer_ports`` had never buffered the tile's inputs (``Inserted 0 sg13g2_buf_1 input buffers`` at every
release): without its direction flags it leaves out the ports whose outside the constraints describe.
Hold repair had put a buffer on every input until now, and with the spares in place ``scan_in[0]`` met
hold without one. ``flow/resize.tcl`` now gives ``-inputs -outputs``, which put 95 input buffers into the
tile and 148 into the top.

==============================  =====================  =====================
figure                          release 1.1            this run
==============================  =====================  =====================
die                             580.32 x 582.12 um     585.12 x 585.90 um
cells placed (spares)           12,978                 13,252 (240)
cell area, utilization          186,257 um2, 58.1%     189,066 um2, 58.1%
setup at slow, hold at fast     +0.794, +0.083 ns      +0.782, +0.070 ns
clock latency, skew (slow)      1.045, 0.060 ns        1.008, 0.047 ns
power at slow                   15.53 mW               15.76 mW
static drop at slow             0.087%                 0.091%
==============================  =====================  =====================

The figures are from ``signoff run signoff/wfg_tile.toml -j 8 --record`` (SIGNOFF PASS, 28 passed) and,
for the drop, from ``--only power,ir`` after the feed point list was renewed from the top's new DEF. The
spare flops are clocked and take part in the tree, whose latency and skew (the command's figures) stayed
as they were. The
floorplan check on the placed tile passes with the spares in: 16 clusters, one mix each, every input on
its cluster's tie nets, every output open, and every logic cell within 142 to 151 um of a spare of each
kind (144 to 150 um on the routed tile).
