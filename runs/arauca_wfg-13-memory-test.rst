arauca_wfg-13: the top with the memory test at 150 MHz
=====================================================

Release 3.0 adds the memory built-in self-test: a controller in the control band and a collar at each of
the seven SRAMs. The tile is unchanged, and the top was laid out again at the 150 MHz grade (6.6667 ns)
from its synthesis. This run gives the floorplan change that the new cells called for, the constraints of
``A_BIST_EN``, the clock pins, the cells and power of the test, and the figures of the routed top. The
layout was built with ``make`` in the dev build and signed off with ``signoff run`` at the top, then
checked with ``make checks``, ``scripts/breakdown.py`` and ``scripts/parasitics_correlation.py``.

Feeder band and the route after the tree
----------------------------------------

Synthesis gave 17,278 cells against 15,945 at release 2.2 (+1,333). With release 2.2's floorplan the
first route after the tree left four gcell edges one track over the reserve, where release 2.2 had none.
The placement had moved all 260 NCO registers into the feeder band (release 2.2 had 112 of them there), so
that the band's cells filled 59% of its rows after the tree against 54%, and the control band's 69%
against 65%. The memory test itself puts about 28,000 um2 of scan-size cells into these two bands, 8% more
than release 2.2 had there.

Each attempt below is a placement from the same synthesis, judged by the route of the tree stage, with
its report now kept as ``groute.tree.congestion.rpt``:

=====================================================================  ============================
floorplan                                                              edges over the reserve
=====================================================================  ============================
release 2.2's                                                          4
controller in a region next to the APB registers, and a density        3
screen at ``u_steer_ram``'s south-west corner as at its south-east
controller region and a region for the NCOs in the control band's      11
west part
NCO region (kept)                                                      1
NCO region and a region for the sequencer                              425
NCO region, placement density 0.65                                     1
NCO region, placement density 0.65, south-west screen                  1
NCO region, south-west screen                                          2
NCO region at density 0.7                                              1
=====================================================================  ============================

The NCO region keeps them where release 2.2's placement had most of them, and is kept. The edge that
stays is vertical, at (957.6, 813.6) um, the north mouth of the south row's west gap, where nets from the
code table's pin registers come down to the sequencer logic that the placement puts in the feeder band.
The router reports free tracks there (GRT-9010), the detailed route ends with no violation, and sign-off's
routing check passes. The target of no overflow is missed by that one edge, and the miss stands in
``signoff/pending``. Every other attempt moved the edges, as the region for the sequencer showed at
scale: the bands hold no slack for a group of their size.

Constraints of A_BIST_EN
------------------------

The seven ``A_BIST_EN`` pins have no timing arc in the SRAM Liberty. ``set_max_delay`` of one core period
and ``set_min_delay`` 0 bound them, with the quiet-cycle rule as the written reason. The timer warns at
each (STA-1551, not a valid endpoint) and then times the pins as internal path endpoints. Sign-off's
checks of the constraints pass at both levels. Flat at slow:

.. code-block:: text

   Endpoint                              Required   Actual    Slack
   u_coef_ram0.u_macro/A_BIST_EN            6.667    4.525    2.142 (MET)   max_delay
   u_capture_ram.u_macro/A_BIST_EN          0.000    2.179    2.179 (MET)   min_delay

Clock pins
----------

The tree step moves ``A_BIST_CLK`` with ``A_CLK``. ``make check-clock-pins`` finds both pins of all seven
macros on one net after the tree and on the routed top, with arrivals within 0.2 ps at slow and fast
(``u_code_ram``: 1.6059 and 1.6057 ns at slow). On the routed netlist with ``u_steer_ram``'s
``A_BIST_CLK`` moved onto a net of its own, the check fails, as it must.

Cells and power of the memory test
----------------------------------

``scripts/breakdown.py --unit "memory test=u_mbist.*,*.u_collar.*"`` on the routed top:

.. code-block:: text

   Cells                       Count  Area um2  Total mW
   Registers                     275   17465.4     0.011
   Clock gates                     8     246.8     0.013
   Logic                         749    7961.6     0.008
   Buffers                       721    6522.8     0.037
   Total memory test            1753   32196.5     0.070

At the workload the test is idle, so its 0.070 mW is mostly its gated clocks' buffers. 120 of its buffers
are hold buffers at the SRAMs' BIST pins.

During a test (``make arauca_wfg-test-power``: the bench's run ``mbist_faults``, inside the test of all
seven good SRAMs, 37.3 us at slow) the instance reads 109.7 mW. The sign-off command counts each tile
with its own workload run, 16.55 mW, although the tiles are idle in a test, so the top's own figure is
43.5 mW, of which the SRAMs draw 28.8 mW, each at an access a cycle. The static drop at slow is 0.098%
on VDD and 0.094% on VSS, against 1.5%.

Hold buffers at the sample outputs
----------------------------------

Release 2.2 had 24 hold buffers on its sample outputs, 21 of them on ``smp0_*``. All came from the hold
round of the repair after the detailed route (``tools/hooks/routed.tcl``): two SRAM data pins met hold by
4 ps there against the routed margin of 20 ps, and the round then padded every end under its own target,
which it left at 56 ps, with 69 buffers. Tile 0's outputs were among them: their flow slack at fast was
under that target, while sign-off reads them at about +0.2 ns. That round does not take the option that
the earlier hold repairs take (only ends that miss the margin), which is left as it is. In release 3.0
the routed hold slack is 31 ps, the round does not run, and the sample outputs carry no hold buffer.

Figures
-------

================================================  ===========================  ==========================
figure                                            release 2.2 (arauca_wfg-12)  this run
================================================  ===========================  ==========================
setup at slow, top (sign-off)                     +0.462 ns                    +0.418 ns
hold at fast, top (sign-off)                      +0.050 ns                    +0.030 ns
flat setup and hold, func                         +0.436 ns, +0.050 ns         +0.418 ns, +0.030 ns
flat shift setup and hold                         +22.248 ns, +0.050 ns        +22.002 ns, +0.030 ns
clock insertion and skew, clk_core flops, flat    1.564 to 1.960 ns, 0.395 ns  1.578 to 1.906 ns, 0.328 ns
                                                  (7,775 flops)                (8,059 flops)
top power at the workload, slow (instance)        79.06 mW                     79.06 mW
top's own power                                   12.87 mW                     12.88 mW
cells placed (logic, registers, clock tree,       22,949 (11,742, 3,317, 882,  24,293 (12,767, 3,601,
timing, hold, repair buffers)                     2,757, 153, 459)             990, 3,042, 262, 699)
hold buffers at SRAM pins, sample outputs         114, 24                      256, 0
global route after the tree                       none                         1 edge one track over
flow against sign-off, long-net load pins         287 of 4,100                 234 of 4,541
outside 10%
================================================  ===========================  ==========================

The correlation of this run uses the final stage's own extraction of each corner (release 2.2's used the
route stage's); the flow's worst setup and hold lie within 0.016 and 0.001 ns of sign-off's. The worst
setup path at slow, flat, is a read of ``u_refdly_ram`` into the learner's pin register
(``u_refdly_ram.u_macro`` to ``u_learner.reference_i[2]``, +0.418 ns), the SRAM's 5.2 ns access and a
short wire, where release 2.2's was the loopback input into the learner (+0.436 ns flat).
