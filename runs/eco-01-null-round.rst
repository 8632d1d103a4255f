eco-01: the metal-only ECO round with empty edit lists
======================================================

The ECO round (``flow/eco.tcl``, ``make wfg_tile-eco`` and ``make arauca_wfg-eco``) ran on the release 1.1
build of both levels with empty edit lists, to see that it leaves the released layouts as they are and that
its sign-off configurations read them. The round read each level's ``final.odb``, ran the incremental global
route and the detailed route with no net touched, and wrote ``eco.odb``, ``.def``, ``.v`` and ``.gds``.
The router had nothing to do (0 violations, 0.25 s on the tile and 0.97 s at the top). Each level's
``eco.def``, ``eco.v`` and ``eco.gds`` are byte for byte the release's ``final.def``, ``final.v`` and
``final.gds``, and the tile's views written from its round equal the released views. On 4 threads the
tile's round took 2 s and the top's 6 s (0.5 GB). With the GDS and the tile's views, ``make wfg_tile-eco``
took 39 s and ``make arauca_wfg-eco`` 13 s.

The tile's whole sign-off run (``signoff run signoff/wfg_tile_eco.toml -j 4``, 7 minutes) passed 28 checks
with the release's figures. Two did not pass:

.. code-block:: text

   OPEN  frozen  error run: frozen.start is the final layout itself
   ERROR record  error run: runs/signoff.csv has no row for wfg_tile_eco: run once with --record, and commit it

The command refuses to compare a layout with a byte-identical start, so ``[frozen]`` can't run on an empty
list. A null round that changes nothing is what the stage must give, so this is listed in
``signoff/pending`` as a fault of the command (a ``tool:`` row) for both ECO configurations, until the
first real edit, when the rows must go. ``make eco-unchanged`` stands in: it compares each round's DEF,
netlist and GDS with the release's byte for byte, fails once a list has edits, and fails on a round whose
DEF has one spare cell moved by a site (``make checks-broken``). The record needs a row for each ECO
configuration, recorded once with ``--record``.

At the top, ``frozen``, ``parasitics``, ``slack``, ``routing`` and ``lvs`` were run, and then ``lock``,
``design``, ``macros``, ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``levels``,
``goals`` and ``record``. All passed but four. ``frozen`` is open, as at the tile. ``lvs`` reads the tile
round's report at ``build/signoff/wfg_tile_eco/report.json``, and passed (13 items) once the tile's run
was linked there. ``levels`` failed because that report says FAIL (the tile's record), ``goals`` lacked the
figures of the checks that were left out, and ``record`` has no row for ``arauca_wfg_eco`` either.

============================  ===================  ===================
figure                        release 1.1           null round
============================  ===================  ===================
tile setup, slow              +0.794 ns             +0.794 ns
tile hold, fast               +0.083 ns             +0.083 ns
tile router violations        0                     0
top setup, slow               +0.993 ns             +0.993 ns
top hold, fast                +0.067 ns             +0.067 ns
top router violations         0                     0
============================  ===================  ===================

Both slacks agree with the release to the last digit that the command prints (0.79377 and 0.082881 ns at
the tile, 0.99311 and 0.067195 ns at the top).

We then ran the round once on a copy of the tile's database with four real edits, and discarded the copy.
The tie net ``_09848_``, its cell and one of its flops were marked dont_touch first, as a spare's are. The
flop ``u_cordic.iteration[2].residual.stage.z_held[1]`` moved its D input off the tie net onto net
``_00153_``, one input of ``_16927_`` moved from the buffered net ``_05295_`` to the buffer's input
``_00153_``, and a second flop's D input was disconnected and connected back to the tie net. Three nets were
touched and rerouted in 0.31 s with no violation, and ``_00153_`` grew from 107.7 to 726.1 um. No other
net and no cell changed in the DEF, and the dont_touch flags were back on afterwards. On that DEF,
``frozen``, ``routing`` and ``antenna`` passed (``nets_rerouted=3``, ``cells_moved=0``). A copy of the
tile's ECO DEF with one cell moved by 4.8 um failed ``frozen`` as it must:

.. code-block:: text

   fail base_layers: 2 changes: _16927_ (sg13g2_a22oi_1 gone from 462.72 245.7 MX),
        _16927_ (sg13g2_a22oi_1 new at 467.52 245.7 MX)

Not run: the top's whole sign-off run (another whole top run shared the machine's memory), and with it the
top's DRC, power, drop, placement, grid, antenna and the checks of the testbench and the netlist. The
timing, DRC and LVS of the edited copy were not run, and no round has used spare cells yet, since the
release has none.

On the layouts with spare cells (runs wfg_tile-11 and arauca_wfg-09) the rounds again equal the release
byte for byte (``make eco-unchanged``), and the whole runs ``signoff run signoff/wfg_tile_eco.toml -j 6
--record`` and ``signoff run signoff/arauca_wfg_eco.toml -j 6 --record`` ended in SIGNOFF OPEN with 28
and 29 checks passed and the release's slacks (+0.782 / +0.070 ns and +1.094 / +0.069 ns). Open were
``frozen`` at both levels, as listed, and at the top ``levels``, since the tile's ECO run that it rests on
is itself open. Those runs wrote the record rows of both ECO configurations.
