Integration notes
=================

These notes are for the chip team that places four arauca-wfg instances on the exciter die. The ports,
registers and behaviour are in :doc:`interface` and :doc:`specification`, and the floorplan and clocking
in :doc:`plan`.

Placement and abutment
----------------------

The four instances sit in a row, instance 0 to the west, and abut. ``sync_out_*`` of instance p drives
``sync_in_*`` of instance p + 1 directly. Both buses leave and enter at the same y offsets and on the same
layer, so the pins meet without routing. Each instance's ``pos_strap`` is tied to its position, 0 to 3.
The strap must not change while ``rst_core_n`` is high.

The sync bus is registered twice inside each instance and has no reset, so it passes through an instance
that is held in reset. Across four instances the bus takes 8 cycles, which the strap delay absorbs.

Clock and reset
---------------

``clk_core`` and ``clk_apb`` enter at the centre of the north edge. The insertion delay from
``clk_core`` to every flop of the instance, tiles included, is at most 4.6 ns at the slow corner and the
skew at most 0.7 ns, so the chip's tree can balance the four instances against each other with its own
buffers. The instance's Liberty view states the clock pin's latency.

All four instances must share one ``rst_core_n``. The master must send no sync command in the 6 cycles
before ``rst_core_n`` rises (see the specification, section Commands). Each reset must be held low for at
least 120 ns.

Power
-----

The instance's supply pins are vertical TopMetal1 straps 6 um wide across the whole die, each net every
100 um and the two nets alternating 50 um apart. The chip feeds them from horizontal TopMetal2 straps, which must cross every
TopMetal1 pair along the die's height. Nothing of the instance is drawn on TopMetal2. The sign-off run so
far computes the static drop (0.10% at the top, 0.043% in a tile) with feeds on all of the TopMetal1 pins.
An analysis fed only at the chip's crossings has not been run yet, so those figures are optimistic.

Constraints assumed at the ports
--------------------------------

The instance was closed against these outside conditions. They are in the constraint files as variables
at the top of each file.

================================  =======================================================
ports                             outside
================================  =======================================================
clk_core, clk_apb                 driven by ``sg13g2_buf_8``
sync_in_*                         driven by ``sg13g2_buf_4`` (the neighbour's port buffer)
sync_out_*                        5 fF (the neighbour's pin and input buffer)
smpN_*                            10 fF (serializer input)
lb_*, apb_* inputs, resets,       driven by ``sg13g2_buf_4``
pos_strap, scan inputs
apb_* outputs, scan_out           10 fF
================================  =======================================================

Budgets are those of the interface page: 2.6 ns each way on the sync bus, 3.3 ns on the sample streams,
3.6 ns on the loopback input and 8 ns on the APB ports, counted from the mean clock arrival at the
instance's registers, with a hold delay of 0 on every port.

Loopback path
-------------

The learner's update uses the conjugate reference and leaves out the loopback path's gain. It therefore
converges only while that path's phase lies within 90 degrees of zero. The loopback receiver's phase must be
calibrated to that before learning, and the envelope level must leave room for the inverse of the path's
gain (specification, section Update).

Hand-off views
--------------

``make handoff`` builds, in ``build/handoff/``: the GDS, the LEF abstract, Liberty at the slow, typical and
fast corners, the netlist, its SPEF, and the SDC of each mode. The two-instance check times the sync path
between two abutted instances using only these views.
