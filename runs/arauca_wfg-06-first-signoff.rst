arauca_wfg-06: first full sign-off of the top
=============================================

``signoff run signoff/arauca_wfg.toml --out build/signoff_top_full`` ran on the routed top of
run 05, with the tiles as black boxes by their routed views and GDS. Each whole run took 18 to
20 minutes on 8 cores, 19 of them in DRC, which ran the main rules over the 3.3 mm2 die in tiles.
The top's configuration now names its netlist, DEF and GDS, triples every time-out, and names
the tile's GDS and its own run's report beside its views.

The first run failed five checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 3 unread inputs not listed under [[allow]]
                      what = "unread_input": apb_addr[0], apb_addr[1], apb_enable
   FAIL  equiv        fail macros: 8 of 1974 macro inputs differ from the synthesised netlist:
                      u_tile3/scan_in[0], u_tile3/scan_in[1], ...
   FAIL  rtl          error registers: 79 of 3279 registers' next states are undecided, with
                      differences elsewhere: u_envelope.product_high[10], ...
   FAIL  levels       fail wfg_tile: .../report.json says OPEN, but changed since:
                      rtl/wfg_learner.sv, rtl/wfg_regs.sv
   ERROR record       runs/signoff.csv has no row for arauca_wfg

The APB bridge takes a transfer when ``apb_sel`` rises in the setup phase and reads word
addresses, so the byte-address bits and the enable are unread; they are listed under
``[[allow]]`` with that reason. The tiles' scan inputs, tied low in the RTL, were driven by the
top's chains, so equivalence could not prove the tiles' inputs, and the undecided multiplier
products rested on random runs that those differences spoiled. The scan gates of run 05 hold the
tiles' scan inputs low outside shift, after which equiv and rtl passed (60 compare points of the
envelope's products rest on 20,000 random cycles). The tile's own run was repeated
(``make wfg_tile-signoff``) on the unchanged tile GDS; it passes every check but its record,
since its new bench gives 18.4 mW of power against the 4.20 mW recorded.

The last run, on the final layout and with ``--record``, failed only ``levels``, on the tile's
run. That item stands in ``signoff/pending`` until the tile is recorded again, which makes the
verdict OPEN (checked with ``--only levels``).

======================== ============ ============ ============
figure                    slow         typical      fast
======================== ============ ============ ============
setup slack, func         +1.017 ns    +2.004 ns    +2.534 ns
setup slack, shift        +2.275 ns    +4.125 ns    +5.160 ns
hold slack, func          +0.380 ns    +0.210 ns    +0.108 ns
hold slack, shift         +0.380 ns    +0.210 ns    +0.108 ns
mean clock arrival        1.720 ns     1.092 ns     0.731 ns
======================== ============ ============ ============

======================== =============================================================
figure                    value
======================== =============================================================
clock skew (top's own)    0.303 ns, clock slew at typical 85 ps, port skew 0.120 ns
router violations, DRC    0 and 0 markers (density not checked)
LVS, antennas, grid       pass, with the tiles and SRAMs as black boxes
IR drop                   0.10% (1.2 mV), fed over all TopMetal1 pins
power                     89.2 mW, of it 77.4 mW in the macros (each tile 18.4 mW)
cells                     27,535 placed, 451,597 um2, 14,579 logic cells
wire                      2,565 mm, 227,258 vias, 91 mm on TopMetal1
======================== =============================================================

The timing rests on the tiles' Liberty views, as the sign-off command times a hardened block.
Flat, with both levels' netlists and parasitics (``make check-flat-timing``), func mode has
+1.137 ns of setup at the slow corner and +0.123 ns of hold at the fast one, shift mode +1.592 ns
and +0.123 ns, and the flops of the whole instance see 1.52 to 1.82 ns of clock insertion at the
slow corner with 0.30 ns of skew (``make check-clock-insertion``).
The project's other checks on this layout: the shift simulation passes through all nine chains,
the floorplan figures (outline 2.5000:1, channels 20.16 um) and the TopMetal2 check (no shapes)
pass, and two abutted instances timed by the top's views alone meet setup and hold at every
corner (hold +0.778 ns at the fast one). The top's views against the instance
(``make check-views CHECK_LEVEL=arauca_wfg``) fail on 12 figures at each corner, all at the
reset, strap and ``scan_mode`` inputs, which the views leave without setup and hold because the
constraints hold them by case analysis or bound them by ``set_max_delay`` alone. That stands in
``signoff/pending``.

Not run or not judged here: the stricter antenna deck of the closing notes, metal density, and
the IR drop with the chip's TopMetal2 feed points rather than every TopMetal1 pin.
