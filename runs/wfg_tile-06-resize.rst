wfg_tile-06: 18 CORDIC iterations, and repair after placement
=============================================================

The RTL now builds 18 CORDIC iterations (``CORDIC_ITERATIONS`` in ``wfg_pkg``), one stage more
than run 05. Synthesis gave 10,963 cells and 1,113 registers in 151,807 um2, and the core grew
to 574.56 x 574.56 um (die 589.92 x 589.68 um). After global placement and stitching, func mode
at the slow corner missed by 0.302 ns:

.. code-block:: text

   u_cmul.product_re[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)      0.39
   _15266_/Y (sg13g2_nor4_1)   40 fF, slew 1.06 ns          2.53
   ...
   u_round.out_re[2]$_DFF_PN0_/D                             6.97 arrival, 6.66 required

One ``nor4_1`` of the rounding stage drives 40 fF of wire and takes 2.5 ns, which the repair
inside global placement left alone, since its slew is within the library's limit. The logic
itself is not too deep. We added the first of the later stages, ``resize``
(``flow/resize.tcl``): port buffers, design rule repair, setup repair with a margin of 0.05 ns,
and detailed placement, after which both supply nets are checked for connection.

==================== =============== ===============
figure                stitch           resize
==================== =============== ===============
setup WNS             -0.302 ns        +0.353 ns
setup TNS             -3.668 ns        0
cell area             178,103 um2      181,476 um2
utilization           54.0%            55.0%
==================== =============== ===============

Repair resized 3,134 cells, added 71 output buffers and 99 other buffers (net of 289 that it
removed), and rebuilt 542 small cones of logic, which the equivalence check will have to
follow. The cell count rose from 11,867 to 12,514. Both supply nets are connected once the
cells stand in their rows. Hold, the clock tree and routing are not yet run.
