capture-01: capture at the core clock, the sync margin of two instances, idle tiles
===================================================================================

These runs read the routed release 3.0 (commit d8d40a3) as the dev build first rebuilt it. Its top DEF
and netlist are byte for byte those of run signoff-09, and its parasitics differ only in their date line.
Release 3.1's top differs, and its figures stand in their own section below. Nothing of the
layout was changed here. The runs answer three questions that release 3.0 left open: how fast the scan
test can capture, why the two-instance check lost half a nanosecond of setup margin, and what the
instance draws during a memory test when the tiles are idle.

Capture at the core clock
-------------------------

The constraints now have a ``capture`` mode beside ``func`` and ``shift``. It holds ``scan_en`` low
and ``scan_mode`` high, so the reset ports drive the reset trees through the synchronizers' bypass.
``clk_core`` runs at the capture period and ``clk_apb`` at its own 20 ns, and the two stay
asynchronous with the crossing bounds of function. The resets and the strap keep a bound of one shift
period (40 ns), since the tester changes them only in shift cycles and holds both resets high for the
whole test. ``CAPTURE_PERIOD`` sets another core period in this mode alone. The sign-off command and
the hand-off still read ``func`` and ``shift`` only. The constraints that the timer writes out in
``layout``, ``func`` and ``shift`` are the same as before the change, so the layout stages, which run
again because their stamps hold the constraints' text, are not changed by it. The hand-off SDC of both
modes equals the one from the old constraints but for its first line, and reads back with the 14
warnings on ``A_BIST_EN`` alone.

``make check-capture`` times the mode flat through the tiles with each level's sign-off parasitics,
first at the grade and then at shorter core periods. Each step takes the last period less its setup
slack at slow, rounded up to the picosecond. No check or bound gains more than the period loses, so
every step keeps setup met and the search stops at the shortest period. Hold is read at fast in every
step. No limit applies, so the check fails only when a session cannot run or its report lacks a part.
With the constraints' capture mode taken out, it fails, as it must:

.. code-block:: text

   capture timing slow at 6.6667 ns: setup -4.0504 ns from scan_mode to u_coef_ram0.u_macro/A_BIST_EN, ...:
       FAIL, the constraints do not hold scan_mode at 1, the constraints do not hold scan_en at 0
   CAPTURE FAIL
   capture: failed on its bad input, as it must

The report of the routed top:

.. code-block:: text

   search
     grade: clk_core 6.6667 ns, setup 0.4184 ns at slow, hold 0.0295 ns at fast
     step1: clk_core 6.2490 ns, setup 0.0007 ns at slow, hold 0.0295 ns at fast

   fastest capture clock
     clk_core 6.2490 ns (160.0 MHz): setup 0.0007 ns at slow, hold 0.0295 ns at fast
   CAPTURE PASS

======================  =============  =============  ===============================================
capture, flat           slow           fast           worst path
======================  =============  =============  ===============================================
setup at 6.6667 ns      +0.418 ns      +2.161 ns      slow: ``u_refdly_ram`` ``A_DOUT[2]`` to
                                                      ``u_learner.reference_i[2]``
hold                    +0.120 ns      +0.030 ns      ``u_steer_ram.u_collar.din_odd`` to
                                                      ``u_steer_ram`` ``A_BIST_DIN[43]``
shortest period         6.249 ns       6.249 ns       setup +0.001 ns at slow, hold +0.030 ns at fast
======================  =============  =============  ===============================================

Capture binds on the same paths as function (run signoff-09: +0.418 ns and +0.030 ns), because
``scan_mode`` reaches only the reset bypass, the memory test's enables and the start of a test. The test
can therefore capture at up to 160.0 MHz at the slow corner. The slowest path is the reference delay
table's read into the learner, 5.488 ns of it inside the SRAM. The APB crossings shrink with the period
and keep +4.556 ns at 6.249 ns.

A first version of the mode bounded the resets by one core period, as function does. The reset from
``rst_core_n`` through the bypass mux and the core reset tree then reached ``u_tile3``'s CORDIC
registers at 6.794 ns against 6.451 ns required, which is -0.343 ns at slow. A reset must therefore never
be released within a capture burst. The protocol never does so, and the mode now bounds the resets by
the shift period.

The sync margin of two instances
--------------------------------

The two-instance check, run on views written again from the dev build, gives the figures of
signoff-09: setup +0.276 ns at slow (``sync_out_time[5]`` to ``sync_in_time[5]``) and hold +0.438 ns at
fast. Release 2.2 had +0.793 ns on bit 2 (run signoff-08). The pair's setup slack is the period less the
uncertainty, the 0.5 ns skew allowance, the western clock-to-output arc and the eastern setup arc, since
the insertion delays cancel. Both arcs of bit 5 grew:

=====================================================  ===========  ===========
bit 5 at slow, from the views                          release 2.2  release 3.0
=====================================================  ===========  ===========
``clk_core`` to ``sync_out_time[5]`` (west)            4.375 ns     4.616 ns
setup of ``sync_in_time[5]`` (east)                    0.402 ns     1.050 ns
pair setup slack                                       +1.167 ns    +0.276 ns
=====================================================  ===========  ===========

The sync registers sit mid-die and the bus crosses the full width. The input side runs from the port
buffer at the west edge through one repeater 460 um in (``load_slew6790``) to ``u_sync.pass_first[10]``
at x = 1,354 um. The memory test moved none of it. The registers and the repeater stand within 10 um of
release 2.2's places, and the two nets carry 0.342 pF against 0.342 pF. What changed is the repeater's
size. Flat at slow on the top:

.. code-block:: text

   release 2.2   0.249   0.792   0.818   5.735 ^ load_slew8128/X (sg13g2_buf_2)
                                 -0.514  library setup time
   release 3.0   0.229   1.447   1.307   6.329 ^ load_slew6790/X (sg13g2_buf_1)
                                 -0.610  library setup time

The output side likewise runs through ``max_length6925`` and ``max_length12584``, both ``sg13g2_buf_1``,
where release 2.2 had a ``sg13g2_buf_2`` and one repeater less (2.872 ns from the register's clock pin
to the port against 2.639 ns). On the input side, 43 of the 54 sync repeaters are ``sg13g2_buf_2``,
where release 2.2 had ``sg13g2_buf_2`` in all 53.

The global-route stage did this. Run again from the dev build's ``cts.odb``, with the sync cells listed
after each step, it wrote a netlist and DEF identical to the build's:

.. code-block:: text

   repair_design: max_length12584 absent->sg13g2_buf_1, max_length6925 sg13g2_buf_2->sg13g2_buf_1, ...
   recovery: load_slew6790 sg13g2_buf_2->sg13g2_buf_1, max_cap6775 sg13g2_buf_2->sg13g2_buf_1, ...

The design repair on the routes' estimates buffered the outputs of bits 5, 8 and 31 again with
``sg13g2_buf_1`` (three new repeaters, three sized down), and the power recovery (``recover_margin``
0.5 ns) sized 15 sync repeaters down and one up. The recovery judges each port alone against its 2.6 ns
budget, where the sync paths keep about 1 ns of slack. The pair depends on both sides, and its slack is
about the input's plus the output's slack at the top less 1.749 ns at the grade (1.038 + 0.998 - 1.749 =
+0.287 ns for bit 5). A recovery that leaves each side at its 0.5 ns can therefore take the pair to
-0.75 ns. The same flow sized release 2.2's repeaters differently only because its design was
different, so the margin is not held by anything.

In the timer, with the wires as routed, ``sg13g2_buf_2`` in place of five ``sg13g2_buf_1`` on bits 5, 35
and 37 raises ``sync_in_time[5]`` from +1.038 to +1.613 ns and ``sync_out_time[5]`` from +0.998 to
+1.808 ns at the top, about 1.4 ns more for the pair. Bit 14 (+0.721 ns) and bit 39 (+0.768 ns) would
then bind, since their repeaters are smaller than release 2.2's too, in part from before the tree. We
would fix it in the layout mode of the constraints: time the sync ports at 3.25 ns each way there, so that
the recovery's 0.5 ns leaves each side 1.15 ns against 2.6 ns and the pair at least +0.55 ns, and keep the
requirements' 2.6 ns in ``func`` and ``shift``. Keeping the sync cells out of the recovery
(``set_dont_touch`` around it) would also do, but it leaves the design repair free to choose
``sg13g2_buf_1``. The layout was not changed here.

Tiles at idle during a memory test
----------------------------------

During a memory test the sequence stands still, ``fd_valid`` stays low and each tile's pipeline clock is
off. No tile bench run holds the tile's inputs, because the vectors put random data on them in every idle
cycle. ``signoff/wfg_tile_idle_power.toml`` therefore takes its window inside the 40-cycle reset of the
bench run ``reset`` (cycles 3,254 to 3,291), where every register is held, the clock runs, and the
inputs still switch 46 bits a cycle into their port buffers and input registers. The top's test power
then counts each tile at that figure (``power.macro_mw``):

================================================  ==========  =========================================
slow corner, 150 MHz                              power       run
================================================  ==========  =========================================
tile, idle (reset window)                         1.072 mW    ``signoff/wfg_tile_idle_power.toml``
tile, ``fd_valid`` low, random data on the        3.263 mW    the same with the window in run
inputs                                                        ``workload``, cycles 3,290 to 3,354
instance during a memory test, tiles idle         47.76 mW    ``signoff/arauca_wfg_test_power.toml``
instance during a memory test, tiles at workload  109.66 mW   arauca_wfg-13 (43.5 mW of the top's own)
================================================  ==========  =========================================

Of the idle figure, the 95 port buffers take 0.098 mW, and the input registers take about 1.3 uW each
more than the valid registers beside them, about 0.12 mW in all, so a tile with its inputs truly held
draws about 0.85 mW. During a real test the feeder's pin registers take every read of the memory test,
so ``fd_steer`` switches 0.23 times a cycle on each bit and ``fd_coef_re`` and ``fd_coef_im`` 0.058 times
(the top's activity in ``mbist_faults``), and all other tile inputs are held. That is about 5.5 bits a
cycle against the window's 46, but they reach the input registers and the logic behind them. The tile
in a test therefore lies between 1.07 and 3.26 mW, near the lower figure. The static drop stays at 0.098%
at slow.

Release 3.1's top
-----------------

The dev build then built the top again from the same commit. The tile is unchanged, but its abstract
now obstructs Metal5 over the filled part of the tile (``RECT 10 10 566 420``, plan, section
Fill), so the top's placement differs from global placement on, and so does all that follows. That top,
with the routed hold round's design repair of run arauca_wfg-14, is release 3.1's. The same checks on it:

=============================================  ======================  ======================
figure                                         signoff-09's layout     release 3.1's top
=============================================  ======================  ======================
capture setup at 6.6667 ns, slow               +0.418 ns               +0.386 ns
capture hold, fast                             +0.030 ns               +0.027 ns
fastest capture clock                          6.249 ns (160.0 MHz)    6.281 ns (159.2 MHz)
two instances, setup at slow                   +0.276 ns (bit 5)       +0.444 ns (bit 39)
two instances, hold at fast                    +0.438 ns               +0.386 ns
instance during a memory test, tiles idle      47.76 mW                47.71 mW
static drop during the test, slow              0.098%                  0.119%
=============================================  ======================  ======================

On release 3.1's top the slowest capture path is the descriptor table's read into the sequencer
(``u_desc_ram`` ``A_DOUT[2]`` to ``u_sequencer.desc_rdata[2]``). The pair's margin moved by 0.17 ns with
nothing done to the sync bus, which shows again that the flow does not hold it. Since the cause is not
the memory test, the layout fix above was not made.

Not checked
-----------

Capture was timed at slow and fast only, as function is. Crossings between the two clocks keep their
bounds of function, so a capture that pulses ``clk_apb`` and ``clk_core`` in one cycle is not timed as a
synchronous transfer. The idle power of the tile rests on a reset window, since no bench run holds the
inputs. The top's test power read the tile's own sign-off report of run signoff-09's build, whose tile is
byte for byte the rebuilt one, because the dev build had no tile report yet. The layout fix above was not
tried.
