eco-02: the learner's pairing across time jumps, on the top's spare cells
=========================================================================

Release 1.3 mends the learner as a functional ECO of the released top: the RTL change is
``eco/arauca_wfg.patch``, applied to a copy of ``rtl/`` (``make eco-rtl``), and the layout change is
the edit list ``eco/arauca_wfg.edits`` on the released database (``make arauca_wfg-eco``). The round
ran in the dev build at commit ae5f54d, whose release layouts equal run signoff-04's byte for byte, and
its whole sign-off run (``signoff run signoff/arauca_wfg_eco.toml -j 8``, 15.7 minutes) passed every
check but ``record``, whose figures were those of the empty round of release 1.2 and were then renewed.

The patch
---------

Thirteen vector sets of time jumps after HALT (tb/README.rst, Time jumps after HALT) fail on the frozen
learner for three causes. It reads the delay line a cycle ahead of the loopback sample, from the
previous cycle's local time plus one, so a jump in the sample's own cycle pairs it with the reference
read before the jump. It writes each reference under the local time of the write, so a jump in the 17
cycles after the stop files the references still in the tiles under the new time, and after a jump back
it writes zeros over the window's references before they are read again. And it decides the update at U
whether the last pair's products are in the sums or not. The patch changes three things:

* the read slot compares with ``ln_element[3:0] + 1``, so that the read is issued in the loopback
  sample's own cycle from its own local time, and the line keeps sample t in the frame of t + 1; a
  ``pair_wait`` stage follows ``pair``, since the word now comes a cycle later;
* ``write_frame`` counts the frames of the references from the next cycle's local time at the pulse
  start (``next_time``, a new output of ``wfg_sync``), and the write address is ``write_frame - 1``;
* ``update_due`` holds while a pair's products are on their way (``learn_busy``), and the update is
  decided once they are in.

Synthesized alone with the release's settings, the learner goes from 5,704 to 5,743 cells (855 to 864
registers: ``write_frame`` and ``pair_wait``) and from 86,731 to 87,411 um2. By kind the difference is
+9 flops (8 ``dfrbpq_1`` and one ``dfrbpq_2``), +19 XOR2, +12 OAI21, +6 AND3, +6 AOI221, +61 AOI22, +61
inverters, and -30 AOI21, -28 NOR2B, -25 NAND2, -23 AND-OR, -17 NAND2B, -13 NAND3, -11 AND2 and a few
more; most of these moves are the synthesis tool's remapping of logic that the patch does not change.
The top synthesizes to 15,306 cells against 15,297.

The edit list
-------------

No tool derives a functional patch, so the released gates that change were found by tracing the cones of
the changed registers in the released netlist (``build/arauca_wfg/final.v``):

=============================  ===================================================================
function                       released gates and what the edit does
=============================  ===================================================================
write address                  the chain of ``_20350_`` to ``_20423_`` computes (T - 17)[11:4] from
                               ``local_time[11:4]`` and the borrow of the low bits. Its 15 pins that
                               read ``local_time[11:4]`` read ``write_frame`` (Q or Q_N by their
                               parity), and the borrow's two pins go to a tie-low, so the chain gives
                               ``write_frame - 1``
read slot                      ``_20314_``, ``_20325_`` and ``_20327_`` compare bits 3 to 1 of the read
                               time with ``ln_element``; they read ``ln_element + 1``. Bit 0's
                               comparison (``_08350_``) serves the write slot too, so the two read-slot
                               gates that read it take its complement
pair                           the pair's NAND4 ``_13512_`` reads ``read_done``'s D net (the read in
                               flight) instead of ``read_done``
pair_wait, pair_ready          a spare flop takes ``pair_ready``'s old D net; ``pair_ready`` reads
                               ``pair_wait & ~sq_pulse_start``
update                         ``update_due``'s D is its old D or (``update_due & learn_busy &
                               ~sq_pulse_start``), and its two readers read ``update_due &
                               ~learn_busy``; ``learn_busy`` is built from ``pair_wait``,
                               ``pair_ready``, ``stepping``, ``product_valid`` and the released NOR4
                               of the other four stages
=============================  ===================================================================

``eco/derive_edits.py`` writes the list from these names and the released DEF (``make check-eco-edits``
writes it again and compares). For every new input it takes the copy of the source net, behind the
released buffers and inverters of the right parity, whose driver is nearest to the spare, and one with
room under the fanout limit of 8. A source more than 300 um from its reader is driven there by a spare
buffer beside it: six taps of ``next_time``, the decoder's input, which lies in the sync band. A new
flop takes the reset net of the nearest learner register and keeps its clock-tree leaf, so the tree is
unchanged; the flops are on ``clk_core`` like the learner, whose registers that they stand for are on the
ungated clock. ``write_frame`` loads through each flop's scan multiplexer (``SCE`` from ``learn_begin``
through one spare buffer, ``SCD`` from ``next_time``), which keeps the late ``learn_begin`` off the
counter's carry chain. The nine flops join no scan chain: they are untested in shift, and listed in the
integration notes.

The list has 279 lines: 57 new nets and 192 connections, 165 on 48 spare cells of 13 clusters and 27 on
released gates. No cell is added, moved or removed.

=========  ==========================  =================================================
cluster    place (um)                  cells used, for
=========  ==========================  =================================================
17         427, 859                    ``write_frame[0]``: flop, XOR, AND-OR; slot 15 test: 2 NAND2, NOR2;
                                       bit 3 of the read slot: mux
18 to 24   598 to 1623, 858            ``write_frame[1]`` to ``[7]``: flop, XOR, AND-OR each (bit 7 none);
                                       bits 1 and 2 of the read slot: 2 muxes, NAND2, NOR2, 2 inverters
20, 22 to  940 to 1789, 861            ``learn_begin`` buffer; five ``next_time`` buffers
25
28, 33,    2306 to 2478, 859 to 1015   ``pair_wait`` flop and its NOR2; ``learn_busy``: 3 NOR2, 2 AND-OR;
29, 34                                 ``update_now`` and ``update_due``'s D: 2 AND-OR
=========  ==========================  =================================================

By kind: 11 AND-OR (``a21o_1``), 9 flops, 8 XOR, 6 NOR2, 6 buffers, 3 NAND2, 3 muxes and 2 inverters.
The counter lies along the control band's row of clusters (y = 858 um), 171 um apart, so its carry runs
1.2 mm; the read slot's three clusters stand within 250 um of ``ln_element`` and the comparison; the
pair and update logic within 300 um of ``pair_ready`` and ``update_due``. The carry chain is the longest
path through the patch, and a first order of the clusters, which zigzagged between rows, and a slot
increment on three far XORs both read up to 2 ns worse in the layout tool's own timing; the order above
and the muxes in place of XORs came from those paths.

Results
-------

The round touched 129 nets and rerouted them with no violation in 11 s; the sign-off command counts 180
nets rerouted, since the router also laid anew some wires next to them. Picture:
``doc/images/arauca_wfg_eco.png`` (``make arauca_wfg-eco-image``).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 58 s
   PASS  slack        45 of 45 items passed, 84 s
   PASS  frozen       6 of 6 items passed, 114 s
   PASS  rtl          7 of 7 items passed, 270 s
   PASS  lvs          13 of 13 items passed, 359 s
   PASS  mutants      2 of 2 items passed, 438 s
   PASS  drc          3 of 3 items passed, 938 s
   PASS  goals        7 of 7 items passed, 0 s
           note: nets_rerouted = 180, with no bound

==================================  ==========================  ==========================
figure                              release 1.2 (signoff-04)    ECO round (dev build)
==================================  ==========================  ==========================
setup, slow, func                   +1.094 ns                   +0.700 ns
worst setup through the patch       n/a                         +0.700 ns (``local_time[2]``
                                                                to ``write_frame[7]``)
hold, fast, func                    +0.069 ns                   +0.069 ns
worst hold through the patch        n/a                         +0.146 ns (``pair_wait`` to
                                                                ``pair_ready``)
power, slow, workload               75.9 mW                     75.9 mW
static drop, slow                   0.094%                      0.094% (VSS), 0.081% (VDD)
cells added, moved, removed         0, 0, 0                     0, 0, 0
nets rerouted                       0                           180
mutants, all / control (whole run)  28 of 30 / 19 of 20         27 of 30 / 19 of 20
``learn_jump_pair`` coefficient     0xf2084ab9                  0xf5f94a63 (the model's)
==================================  ==========================  ==========================

Each draw of the mutants is made from the design's own RTL, so the patched copy's draw differs from the
release's. Its survivors are ``u_sync.cmd`` and ``write_pending`` without reset (both proved, the
latter on the patched learner with ``make mutant-proofs-eco``), ``want_first`` without reset (proved) in
the control draw, and ``held_q[6]`` stuck at 0 when ``held`` keeps its value, which tb/README.rst
answers by argument but no proof.

Before the list was final, the round and a partial sign-off ran six times on a copy of the build, each
in under a minute: with the spare flops renamed to the RTL's register names (``frozen`` then failed its
clock tree on 18 renamed sinks; the equivalence check pairs the registers without the names, so the
names stayed), with the counter loaded through a mux behind ``learn_begin`` (setup -2.80 ns through the
carry chain), and with ``learn_busy`` taken from the multiply clock gate's enable, which holds ``pair``
(setup -0.60 ns to ``st_learn_pending``).

The project's own checks on the round then ran in the dev build, where the spares check and the scan
tracer first failed on the used spares (166 faults and 9 flops on no chain) until both were given the
edit list, and ``make signoff`` from a clean checkout at the release commit is run signoff-05.
