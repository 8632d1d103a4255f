arauca_wfg-05: clock tree, repair, routing and GDS of the top
=============================================================

From the repaired placement of run 04 the top runs the same stage scripts as the tile: clock
tree and repair (``flow/cts.tcl``), global route with repair, antenna repair, detailed route,
fill and the final database, then the GDS with the tiles' and SRAMs' layouts merged
(``make arauca_wfg-gds``, under 4 minutes from the floorplan on 8 threads) and the views for the level above
(``make arauca_wfg-views``), each corner's Liberty in a session of its own.

Clock tree
----------

``clk_core`` enters at the centre of the north edge, over the corridor. One tree reaches the
four tile clock pins, the seven SRAMs and 3,185 registers of the top through 638 buffers. The
tiles' views give their clock pins an insertion delay of about 1.0 ns, which the tree builder
balances against, so the tile pins come about 1.0 ns ahead of the top's registers. ``clk_apb``
has its own tree of 24 buffers over 94 registers. Flat, with the tiles' netlists and parasitics
(``make check-clock-insertion``), the 7,637 ``clk_core`` flops of the instance see 1.52 to
1.82 ns at the slow corner, 0.30 ns of skew, against limits of 4.6 ns and 0.7 ns. The SRAM clock
pins see 1.39 to 1.44 ns, ahead of most flops, which helps their 5.2 ns read paths. Hold is
repaired at both corners with 0.1 ns in hand.

Shift mode
----------

The first routed layout met setup in func mode and missed it in shift mode, where
``scan_mode`` routes ``rst_core_n`` past its synchronizer onto the whole reset tree, and the
constraints bound that path to one core period:

.. code-block:: text

   rst_core_n (in)                                   1.70
   _12793_/X (sg13g2_mux2_2)                         2.44
   ... 16 buffers of the reset tree ...
   u_nco3.freq[14]$_DFF_PP0_/RESET_B                 7.80 arrival, 7.05 required
   slack (VIOLATED)                                 -0.76

The layout mode, in which the flow repairs, keeps the synchronizers in the path, so the tree
had been built for the recovery checks behind the synchronizer alone. The clock tree and the
global route stages now repair setup in shift mode too (``setup_modes``), after the layout
mode's setup repair and before hold repair, and shift mode then met with +0.69 ns.

Crossings of the south SRAM row
-------------------------------

One layout lost 2.8 ns of setup between the global route (+0.79 ns) and the detailed route
(-2.05 ns):

.. code-block:: text

   u_learner.ln_element[4]$_DFF_PP0_/Q               2.17
   _18135_/X (sg13g2_or2_1)   0.24 pF, slew 1.52     6.19
   ...
   u_feeder.lc_re[14]$_DFF_PP0_/D                   10.28

The net runs from the control band at x = 1,355 um to the feeder band below ``u_steer_ram``. Its
global route crossed the SRAM on TopMetal1, but the router took it 300 um west, down the west
gap and back, 0.23 pF of wire. TopMetal1's wires are 1.64 um wide and 1.64 um apart, so
neighbouring tracks 2.28 um apart cannot both carry a wire, and the global route had counted
three crossings a gcell where two fit. The top's TopMetal1 tracks now lie 3.28 um apart. The
same placement then lost 1.1 ns between the two routes instead of 2.8 ns, and the remaining
detours are repaired once more on the routed wires (``routed_repair``), with repeaters where
the wires went round.

Antennas
--------

Before the global route, 672 antenna diodes were put beside the tiles' input pins and beside
every gate that a tile output drives, since the kit's deck sees no gate inside a tile and
passes a net whose driver only a higher metal joins. Antenna repair on the global routes then found nothing, and the
detailed route left no antenna violation. The stricter deck of the closing notes was not run.

Scan gates at the tiles
-----------------------

The first full sign-off run (arauca_wfg-06) failed equivalence on the tiles' scan inputs, which
the RTL ties low and the stitched netlist drives from the top's chains:

.. code-block:: text

   fail macros: 8 of 1974 macro inputs differ from the RTL: u_tile3/scan_in[0], ...

Each tile's scan input now takes its chain through an AND gate with ``scan_en``
(``u_tileN.scan_gate_scan_inK``), so it stays low outside shift, as in the RTL, and the tile's
first flops see no toggling there. The project's chain tracer passes these eight gates, and the
shift simulation (``make scan-shift LEVEL=arauca_wfg SCAN_STAGE=final SCAN_TILE_STAGE=final``)
passes on all nine chains (954 to 956 flops in chains 0 to 7, 94 in chain 8).

Results
-------

==================== ============ ============ ============ ============ ============
figure                resize       cts          groute       route        final
==================== ============ ============ ============ ============ ============
setup WNS, layout     -0.254 ns    +1.776 ns    +1.939 ns    +0.070 ns    +0.112 ns
hold WNS, layout      -0.586 ns    +0.100 ns    +0.100 ns    +0.051 ns    +0.058 ns
setup WNS, shift      -            -            -            -            +0.991 ns
overflow              20           -            21           -            -
router violations     -            -            -            0            -
cells                 22,136       23,136       25,244       27,344       27,344
cell area             384,999 um2  402,031 um2  432,753 um2  449,171 um2  449,171 um2
utilization of rows   37.1%        38.7%        41.7%        43.3%        43.3%
==================== ============ ============ ============ ============ ============

The resize column times ideal clocks with hold not yet repaired, and its overflow is that of
``make arauca_wfg-congestion``; the later columns time the tree in layout mode at both corners.
The flow's figures are read under its sign-off aim, which reads the SRAM's read path 1.2 ns
longer than its Liberty does; the sign-off run on this layout is arauca_wfg-06. The router laid
2,565,300 um of signal wire with 227,258 vias, 91 mm of it on TopMetal1 and none on TopMetal2, in
under two minutes. Its first pass read -1.38 ns of setup on the extracted wires, and the repair
on the routed wires brought it to +0.07 ns with 104 repeaters where wires went round, and put in
about 1,670 hold buffers to keep the 0.1 ns hold margin there. Cells and area leave out fill and
count the 681 diodes.

The global route after the clock tree ends 21 tracks over the adjusted capacity on 21 gcell
edges, none over its physical tracks, most of them in the feeder band under ``u_steer_ram``
(x = 1,100 to 1,810 um). The design review asks for none. The same flow on the layout before the
scan gates were legalized ended at 8, and a control band 7 um taller left 3 where this one left
10, which is about what one draw of the placer moves, so the die was kept at
2,872.80 x 1,149.12 um. The feeder band under the middle SRAM carries the broadcast to the four
tiles, the SRAMs' 32-bit write values spread over both halves of each word, and the turns out of
both gaps, and it is full to within a few percent.
