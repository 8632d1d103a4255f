wfg_tile-02: estimates aimed at sign-off
========================================

Run 01 timed the placement with the platform's layer values alone. The layout tool can take
the kit's extraction rules for its estimates and aim repair and reports at sign-off's reading
of the design (a hook after the constraints, see ``tools/README.rst``). For a design with
clock gates it counts late data 15% slower than the tables, which is what sign-off was seen
to read. We turned it on for every layout stage, so that placement repairs what sign-off
would find instead of leaving it to the last stages.

=================== =============== ===============
figure               run 01           run 02
=================== =============== ===============
setup WNS            +0.646 ns        +0.179 ns
setup TNS            0                0
cells                10,796           11,337
cell area            165,270 um2      171,715 um2
utilization          54.4%            56.5%
=================== =============== ===============

Global placement now spends 8% of the cell area on buffers and sizing, against 4% before.
The outline was unchanged, so utilization at placement rose to 56.5%, which leaves too
little for the clock tree, port buffers and hold repair under the 58% target (run 03).
