Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each finding below showed a
failing case. The fix is in the specification (or the floorplan) and the last column names the test or run
that covers it. A bench run is a run of the top-level bench (``+test=NAME``), and "not run yet" means the test
or run exists only in the test plan so far.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - NCOs ran from each instance's own reset and took frequency words as their APB writes arrived, so a
       2.5 MHz word written 137 cycles apart left two instances 177 degrees apart.
     - high
     - Shadowed frequency words, loaded with cleared accumulators by NCO_LOAD and ARM at the command's local
       time; LFSR seeded at ARM.
     - array test (``make test-array``, case ``array``): four chained instances, straps 0 to 3, frequency
       words written 137 cycles apart, all 256 elements against the model
   * - DR-2
     - Commands acted on arrival, 2p cycles apart, so HALT or ARM a few cycles before a start time split the
       panel.
     - high
     - Each instance delays its copy of the bus by 2(3 - p) cycles and acts when the local time equals the
       command's time.
     - bench run ``straps`` (the sets ``strap1`` to ``strap3`` in turn) and ``make test-array``
   * - DR-3
     - The pass-through registers were reset with the core, so one instance's reset cut the bus to the east.
     - high
     - Pass-through registers without reset or clock gate.
     - bench run ``reset_core`` (``sync_out`` checked against ``sync_in`` in every cycle of every run)
   * - DR-4
     - The learner summed stale references, paired slots 16 cycles apart and could lose its update to the
       next pulse or overwrite an APB write.
     - high
     - Delay line written every frame while running, delay counted in cycles from the reference cycle,
       window shifted by the delay, update after the window with a least gap, skip and cancel events.
     - bench run ``learn``
   * - DR-5
     - With the CORDIC gain removed in the coefficient, the reference tap needed 17 bits and the learner drove
       the output 4.3 dB high.
     - high
     - Gain removed in the envelope (level 19897); CORDIC guard bit and saturation.
     - bench run ``fullscale``
   * - DR-6
     - A pulse across the 48-bit wrap was lost and the next start fired early.
     - medium
     - All time arithmetic modulo 2^48, start found by the sign of t - S.
     - bench run ``wrap``
   * - DR-7
     - A table access during a long pulse or a core reset kept ``apb_ready`` low for ever.
     - medium
     - Wait bound of 1024 core cycles with ``apb_slverr``; immediate ``apb_slverr`` while the core is in
       reset.
     - bench runs ``apb_wait`` and ``reset_core``
   * - DR-8
     - The top band did not close once SRAM halos were counted, and the outline was 2.48:1.
     - high
     - Halos counted in the band heights, outline solved at exactly 2.5:1.
     - floorplan check in CI (outline 2.5000:1); runs arauca_wfg-03 to -08: overflow fell from 806 to 4
       tracks after the tree and 1 before it (run signoff-03), with a clean detailed route
   * - DR-9
     - Metal1 and Metal5 both run horizontally, so a Metal5-only tile grid reached only the rails beneath it.
     - high
     - Vertical Metal4 straps between the Metal1 rails and the Metal5 pin straps.
     - grid and IR checks of the sign-off runs, each level fed where the level above crosses its pins:
       tile 0.087%, top 0.099% at the slow corner (run signoff-03)
   * - DR-10
     - About 850 wires had to cross the south SRAM row through gaps of 466 to 667 tracks.
     - high
     - Wrappers, arbiters, write formatting, read-back and tap select in the feeder band, about 300 wires
       through the gaps, soft blockages over them.
     - top global route, runs arauca_wfg-03 to -07, with ``doc/images/arauca_wfg_congestion.png``: 2 um
       Metal5 row straps and a 5% Metal5 reserve took the feeder band's overflow from 21 tracks to none;
       pin edges on the router's gcell edges took it off the blocks' corners, and 1 to 4 tracks remain at
       the east gap's corners and in the south row's pin halo (runs arauca_wfg-08 and signoff-03)
   * - DR-11
     - 2,333 scan flops already filled 60% of the planned tile cell area.
     - medium
     - Tile budget raised to about 300,000 um2 of cells until synthesis measured it.
     - run synthesis-01 (10,963 cells, 151,807 um2 at 18 iterations) and the tile floorplan from it
   * - DR-12
     - Eight scan pairs could not balance eight tile chains and the APB flops.
     - medium
     - Nine pairs: chains 0 to 7 each one tile chain and an eighth of the top's core flops, chain 8 the APB
       flops.
     - ``make scan-shift``: chains of 954 to 956 flops and one of 94
   * - R2-1
     - The strap delay registers were reset with the core. With all four instances released just before
       instance 0 samples an ARM, instance 0 dropped the word in its delay line while instances 2 and 3,
       which see it 4 and 6 cycles later, started.
     - high
     - Strap delay registers without reset or clock gate; only the decoder behind them is reset. The
       specification gives the earliest command after reset release, measured at instance 0's port.
     - array test (``make test-array``, case ``array_reset``): ARM at -12 to +4 cycles around the rise of
       the shared ``rst_core_n``, every instance alike
   * - R2-2
     - The tile's port description held ``ref_*`` for the 16 cycles after a valid sample with the slot's
       tag. An invalid sample with that tag 1 to 5 cycles later overwrote them with zero in a short bench
       run of the tile alone.
     - low
     - The specification now states the behaviour as built (the later sample's window wins, valid or
       not). The top sends each tag once in 16 cycles, so no instance can meet the case, and the frozen
       RTL is kept.
     - none: the top cannot drive the case, and the tile's bench does not check it

The block-LMS update with the conjugate reference converges only while the loopback path's phase lies within
90 degrees. This is not a fault of the plan, and the specification states the condition.

ECO of release 1.3
------------------

The patch of release 1.3 (``eco/arauca_wfg.patch``) and its jump cases were read by a reviewer who had
no part in them and got only the specification's sections on local time, the commands, the learner and
the resets, the patch with the three patched files, and the cases. The reviewer worked the cases through
the patched registers cycle by cycle, with a small cycle model of the learner's control path (144,720
single jumps and 122,400 pairs of jumps), and stopped at the four faults below. A listed miss is a case
that fails and stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E-1
     - A jump ahead by one frame 1 to 7 cycles after the last pair's loopback sample brings U while that
       pair's products are in flight. The decision waits for them and comes up to 9 cycles after U, so an
       ARM or ABORT acting, or a coefficient write performed, in those cycles drops or cancels an update
       that the specification writes at U + 1.
     - serious
     - None in the layout: closing the decision at U and holding only the write needs about ten more
       gates and a flop beside the spares already used. Erratum of release 1.3 in the integration notes:
       after such a jump, no ARM, ABORT or write of the learned coefficient in the 10 cycles after U.
     - ``learn_jump_late`` (listed miss); the same jumps with no traffic after U pass in
       ``learn_jump_last``
   * - E-2
     - With X = 16, a jump ahead by two frames in the first cycles after the stop makes a loopback sample
       pair with a reference that is still in the tiles, which no learner can read.
     - serious
     - Specification: a sample must not pair with a reference whose reference cycle is still to come,
       which bounds a jump ahead soon after the stop to X cycles. The model refuses such scenarios.
     - ``tests/test_model.py`` (the model refuses the case); every vector set regenerates unchanged
   * - E-3
     - With X = 4064, a jump back by two frames makes the window's samples pair again 4,117 cycles after
       their references were written, after the delay line has written zeros over them.
     - minor
     - Specification: the learner keeps a reference for 4,092 cycles after its reference cycle, which
       bounds a jump back to 4,092 - X cycles. The model refuses such scenarios.
     - ``tests/test_model.py`` (the model refuses the case)
   * - E-4
     - A jump ahead that skips the local time U - 2 (from U - 10 to U + 6, or onto U - 1 or U) leaves the
       update undecided: the learner stays active, STATUS keeps the pending bit, and the next ARM or pulse
       start sets LEARN_SKIPPED. A jump from U - 2 or U - 1 past U still writes the update.
     - serious
     - None in the layout: deciding by the local time of the current cycle needs a second comparison of
       the 48-bit time with U, far beyond the spares. Erratum of release 1.3: the master does not jump
       from, onto or over the local times U - 2 to U of a pending update.
     - ``learn_jump_last`` pulses 20 to 24, ``learn_jump_early`` pulses 36, 37 and 41 and
       ``learn_jump_skip`` (listed misses)

The reviewer found the pairing correct for whole-frame jumps at every cycle around a pair, single and in
pairs back and ahead, the counted write frame (also for a pulse that starts in the last slot of a frame),
``next_time`` at every strap, the window's opening, the capture table across jumps, the update at U
without a jump (zero slack when the element's last sample is the window's last), short pulses, resets of
either domain and scan shift. The cases do what their summaries claim, except that ``learn_jump_last``
calls two of its pulses "no update" where the patched learner writes one (E-4). Cases that the review
found missing and that no set holds yet: a reset during a jump or a wait, two jumps in a row, a short
pulse with a jump, and ``lb_valid`` high between pulses.

Learner of release 2.0
----------------------

Release 2.0 takes the patch of release 1.3 into ``rtl/`` and decides the update by the local time of
the current cycle against U, which it keeps as a 48-bit register, with only the write waiting for a
pair's products after a jump that brings U early. The change was read by a reviewer who had no part in it
and got only the specification's sections on local time, the commands, the learner and the resets, the
RTL diff against release 1.3's base with the changed files, and the 18 jump sets. The reviewer wrote 12
vector sets of their own with the model and ran them on the RTL in the simulator: every cycle around a
pair and around U, jumps by whole frames and by part of a frame, two jumps in a row, resets of either
domain during a jump and during the wait, ARM, ABORT and coefficient writes from U to U + 14 with and
without a held write, and scan shift forced on in the wait for U. The review stopped after working
through every item, with three serious and five minor findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R-1
     - A coefficient write was judged against U by the local time of the cycle after it was performed,
       when the feeder reports it. A write at U - 23 in the cycle before a jump of +32 counted as past U,
       so it cancelled nothing, and the update was later discarded without an event.
     - serious
     - RTL: ``before_update`` registers whether the local time is before U, so that a write is judged
       by the cycle in which it was performed; a write made past U and reported as the time comes back
       onto U still cancels.
     - ``learn_jump_write`` (a jump in each cycle of a write's window); the reviewer's set failed with 4
       mismatches before the fix and passes after it
   * - R-2
     - After a jump over U the specification said that nothing after U drops or cancels the update, but
       a write made past U cancels it when the time comes back onto U, in the RTL and the model alike.
     - serious
     - Specification (Update): a write performed while the local time is past U cancels the update if
       the time comes back to U; ARM, ABORT and pulse starts past U drop nothing.
     - ``learn_jump_write``
   * - R-3
     - The specification said that a pulse that both skips and cancels sets both events. The RTL sets
       the first of the two (a write at U - 60 and an ABORT at U - 30 read 0x8, not 0xC), and the model
       gave a third answer (0x4), since it judged writes only at U.
     - serious
     - Specification: the first drop or cancel decides and sets its event, and both are set only when
       they come in one cycle, as every release has built it. The model judges a write when it is
       performed.
     - ``learn_jump_write`` (write and drop in either order); ``tests/test_model.py``
   * - R-4
     - The model judged a coefficient write only at U, so a write made before a jump over U was never
       judged, where the RTL cancels at once.
     - minor
     - Model: a write is judged by the local time of its cycle window; a window that leaves the outcome
       open is refused.
     - ``learn_jump_write``; ``tests/test_model.py``
   * - R-5
     - The model opened the capture table a fixed L + X cycles after the start, the RTL at the cycle of
       local time S + L + X, as the specification says. A jump over S + L + X was not specified.
     - minor
     - Model follows the specification; the specification now says that a jump over S + L + X opens
       the capture in the first cycle after the jump.
     - ``learn_jump_capture``; ``tests/test_model.py``
   * - R-6
     - With the write held after a jump, the pending bit of ``STATUS`` falls right after U (cycle
       U + 2 in the reviewer's trace) while the coefficient is written at U + 13.
     - minor
     - Specification: the pending bit falls at the decision, also when the write is held.
     - ``learn_jump_held``
   * - R-7
     - A core reset while the write is held loses the update, which the specification allows ("may
       lose"), but the model always wrote it.
     - minor
     - Model: a core reset in the held write's cycles leaves the coefficient open.
     - ``learn_jump_held`` (core resets at U + 1, 3, 9 and 13)
   * - R-8
     - The specification said nothing about state after scan shift. No SRAM enable is gated by
       ``scan_en``, so a shift can write the tables; forced on for 8 cycles in the wait for U, it
       reloaded U and delayed the decision by 107 cycles.
     - minor
     - Specification (Tile ports, ``scan_out``): scan shift leaves every register and table word
       undefined, and the core is reset and the tables loaded again after a scan test.
     - none: the bench runs no scan shift in function; the scan-shift test shifts the chains only

The reviewer found correct: pairing for jumps of one frame either way at every offset from -8 to +7
around a pair at X = 45, where the delay line's read and write meet every frame; a reference of age 4,092
cycles at X = 4060; the held write with ABORT at U (skipped), ABORT or ARM at U + 1 to U + 14 (done, written
at U + 13), writes at U - 5 to U - 2 (cancelled), at U (overwritten by the update) and at U + 1 to U + 11
(the held write withdrawn, software's value stands); writes from U - 4 to U + 7 without a jump; pulses
with no sample of their element; an APB reset while the write is held; a core reset past U; a jump over
U with the next learned pulse discarding the update without an event; and the capture across jumps.
Not examined: an ARM in the jump's own bus word at U in the held case, part-frame jumps at delays where
the line's read and write meet, four-state runs of the reviewer's sets, netlists, and the timing of the
new comparison with U.

Memory test of release 3.0
--------------------------

The memory test was reviewed on the plan before the RTL was written, by working cases against the RTL of
release 2.2, the flow's clock-tree step and the SRAM datasheet and Liberty. The plan and the
specification carry each fix. The bench runs named below play the joined vector sets ``mbist_faults``
and ``mbist_starts`` (parts ``mbist_halt``, ``mbist_learn``, ``mbist_over``, ``mbist_during`` and
``mbist_resets``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - MB-1
     - The registers at the SRAM pins are clock-gated and load only on a functional read, so during a
       test they hold their last value and the (r1, w0) element fails every good macro at address 0.
     - high
     - A BIST read opens the same clock gates, both halves of each coefficient word, through the collar's
       read flag.
     - ``mbist_faults``: eight tests of good memories (each macro alone, then all seven) pass with no
       fail bit, and 29 tests with 34 planted faults report the macro, address and element that the
       model predicts
   * - MB-2
     - A start was accepted while the feeder still read coefficients, a learner write was on its way or
       the capture was open, so up to 40 samples left with wrong coefficients and an update was lost.
     - high
     - A start needs the sequence idle, the feeder's read pipeline empty, no learner write requested or
       held, no pair in flight and the capture closed. ``A_MEN`` and ``A_BIST_MEN`` are low for a cycle on
       each side of every change of ``A_BIST_EN``, and each macro has its own ``A_BIST_EN``.
     - ``mbist_halt`` (a start in each cycle after HALT until one is accepted, every sample checked),
       ``mbist_learn`` (starts during a learned pulse, a pending update and an open capture); the
       quiet-cycle assertion of the bench's SRAM models in every run
   * - MB-3
     - ``A_BIST_EN`` has no timing arc in the Liberty, so its seven pins were unconstrained endpoints and
       the datasheet's quiet-cycle rule was covered by nothing.
     - high
     - ``set_max_delay`` of one core period and ``set_min_delay`` 0 to the pins, with the quiet-cycle
       rule as the written reason. The controller keeps the rule. A core reset in mid-test leaves the
       selected tables undefined.
     - sign-off's constraint checks on the routed top (run arauca_wfg-13); the bench's quiet-cycle
       assertion; ``mbist_resets``
   * - MB-4
     - The clock-tree step moved only ``A_CLK`` two levels up, leaving ``A_BIST_CLK`` on a leaf about
       0.15 ns later, so the macro's clock switch saw two edges.
     - high
     - The step moves both pins onto one net, and ``make check-clock-pins`` (part of ``make signoff``)
       fails where the two pins of a macro are not on one net with equal arrival, after the tree and on
       the routed top.
     - ``make check-clock-pins`` (run arauca_wfg-13, and its bad input in ``make checks-broken``); the
       bench's clock-pin assertion
   * - MB-5
     - A test started in scan mode ran with ``A_BIST_EN`` held low and failed good memories.
     - medium
     - A start with ``scan_mode`` high ends with ``apb_slverr`` and has no effect.
     - ``mbist_during``
   * - MB-6
     - After a jump over U the update stays pending until the next learned pulse or a core reset, and a
       start needs no pending update, so the test was blocked.
     - medium
     - A start that finds the update undecided (the local time past U) cancels it and sets
       LEARN_CANCELLED.
     - ``mbist_over``
