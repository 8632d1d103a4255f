arauca_wfg-15: the reset crossings mended, and the top laid out again
=====================================================================

Both resets assert asynchronously, and the clear reaches each register bit along its own path. Nothing
orders those arrivals against an edge of the other clock or of an SRAM, so just before such an edge
some bits of a register can already be cleared and others not. Release 3.1 had an asynchronous clear on
registers that the other clock domain or an SRAM samples, and three promises of the specification broke
for that one cause: an APB reset could let the core take a write with part of the held address or data
cleared, a core reset could end a read without ``apb_slverr`` with part of the held response cleared,
and a core reset could enable the other coefficient table, move a granted write to another word, or turn
a pulse's read cycle into a write of the last table access's data. Zero-delay simulation of the RTL
shows none of these, so we read them from the structure and then built a test that delivers the clears
out of order on the gate netlist.

The mend
--------

A register that the other clock or an SRAM samples has no reset now, and every macro's enable and write
enable is formed from registers that a reset clears only where they raise it, so a reset can only lower
them. Where a flag was used both ways, a copy without reset on the free-running clock takes over the
select and the hold-off terms. Each copy loads the flag's own next value, so it equals the flag in
function and clears at the first edge inside a reset, which lasts at least 16 core cycles.

=====================================  ===============================================================
place                                  registers
=====================================  ===============================================================
APB bridge, held request               ``bridge_addr``, ``bridge_write``, ``bridge_wdata``: no reset
register bank, held response           ``core_rdata``, ``core_err``: no reset, and loaded only while
                                       ``ack_steady``, a copy of ``core_ack`` without reset, is low,
                                       so a reset that clears the access state bit by bit cannot load
                                       another answer
register bank, table request           ``tbl_we``, ``tbl_index``, ``tbl_wdata``: no reset
table ports (all five)                 ``busy``: no reset, since clearing it raised the grant under a
                                       standing request
feeder, steering and coefficients      ``steer_beam``, ``pipe_tag``, ``pipe_channel``: no reset;
                                       ``steer_read_steady`` and ``coef_read_steady`` select the address
                                       and hold off the write enable and the grants; ``lu_ack`` and
                                       ``cw_valid``: no reset; the update enables the macro on
                                       ``lu_req`` and selects its pins on ``lu_pending``
sequencer, descriptors and codes       ``desc_fetch_steady``, ``want_first_steady``,
                                       ``want_ahead_steady`` select the address and hold off the write
                                       enable and the grant
learner, delay line                    ``refdly_addr``, ``refdly_din``, ``write_address``: no reset
learner, capture                       ``capture_entry``, ``capture_din``: no reset;
                                       ``capture_pending_steady`` selects the address and holds off
                                       the grant
learner, update                        ``lu_channel``, ``lu_element``, ``lu_re``, ``lu_im``,
                                       ``held_watch``: no reset; ``lu_pending`` is ``lu_req`` from
                                       ``update_request_steady``
=====================================  ===============================================================

The cycle behaviour is unchanged: the model's vectors pass as before, in two states and four, and the
sign-off command's bench, coverage, gate-level and equivalence checks pass. The crossing reasons of the
sign-off configuration and the constraints' comments now say why the held words stay still.

The test
--------

``make reset-skew`` (tb/README.rst, section Reset skew) runs the synthesized top in four states. A trial
clears a subset of one domain's registers through their cells' clear nets 0.3 ns before an edge E,
asserts the reset port 0.2 ns after E, and checks the seven macros' pins at E and in the reset, the
SRAM arrays before and after, the writable registers after an APB reset, and every read that ends
without ``apb_slverr``. It sweeps every edge of nine APB accesses and four pulse cases, with named
registers and random subsets, 2,039 trials with seed 1.

================================================  =======================  ============================
netlist                                           result                   time
================================================  =======================  ============================
release 3.1 (111b607)                             RESET_SKEW FAIL 95       355 s
release 3.2                                       RESET_SKEW PASS          273 s
release 3.2, ``bridge_addr[7]`` put back on the   RESET_SKEW FAIL 1        ``make reset-skew-broken``
APB reset
================================================  =======================  ============================

On release 3.1 the first failures are those the structure predicted:

.. code-block:: text

   FAIL bridge_take trial 49 (... {u_apb.bridge_addr[14] u_apb.bridge_addr[8] u_apb.bridge_addr[7]}, clk_core edge 9): register 0x0014 reads 000096f0, where it held 00005a5a
   FAIL held_response trial 635 (... {core_rdata[0] [5] [31]}, clk_apb edge 6): read of 0x0010 ended without apb_slverr and returned 70f0a5c2, where the core answered f0f0a5c3
   FAIL coefficient_write trial 875 (... {u_apb.u_regs.tbl_index[5]}, clk_core edge 11): u_coef_ram0 written at the edge (address 37, data 5ac30f965ac30f96, mask 00000000ffffffff), where none was due
   FAIL steering_wait trial 1854 (pulse, steering write 0x3554 waiting, 1 registers {u_feeder.pipe_active[2]}, clk_core edge S+40): u_steer_ram written at the edge (address 85, ...), where none was due

The trials run in CI after the early sign-off of the top, and ``make signoff`` runs them beside the
four-state reset checks.

The layout
----------

The top was synthesized, placed and routed again from the new RTL with the release's settings, on 8
threads. The tile is release 3.1's. The first layout failed the four-state reset check of the stitched
netlist: scan chain 4 ended on ``u_learner.capture_din[8]``, which now has no reset, so ``scan_out[4]``
stayed unknown after reset (848 of 17,806 port values). A chain tail must now have its reset pin on the
reset tree (``flow/arauca_wfg/scan_stitch.tcl``), and the check follows the buffers that the repair put
on the tie cell's net. Chain 4 now ends on ``u_learner.reference_q[4]``, and the check passes on every
netlist. The layout below is the second one.

The global route after the tree leaves two gcell edges one track over their reserve, one above the
other at (964.8, 691.2) and (964.8, 698.4) um, in the column of release 3.1's one edge, all with free
tracks. The detailed route has no violation. The pending row says so.

Figures
-------

``signoff run signoff/arauca_wfg.toml`` on the filled GDS, ``make checks``, ``make reset-skew``, ``make
density``, ``make fill-bound check-fill-bound`` and the test power run, on the dev build. The release run
signoff-11 rebuilt the same netlists, DEFs and filled GDS byte for byte and passed every step.
With every fill piece tied to VSS, the bound adds 15.17% to the tile's wire capacitance and 5.95% to
the top's own, and the top's timing at slow keeps +0.295 ns flat (worst path an APB read of a
coefficient into ``core_rdata[7]``), hold at fast +0.035 ns, insertion 1.671 to 2.165 ns and skew 0.495
ns, at 79.54 mW. The top's density is Activ 35.95%, Metal1 to Metal5 50.69, 43.43, 43.22, 48.75 and
43.56%, TopMetal1 43.20%, with only TM2.c open as listed.

===============================================  =============================  ===========================
figure                                           release 3.1 (arauca_wfg-14)     arauca_wfg-15
===============================================  =============================  ===========================
sign-off verdict of the top                      SIGNOFF PASS                   SIGNOFF PASS, 30 checks
setup at slow, hold at fast (sign-off)           +0.386, +0.027 ns              +0.354, +0.030 ns
flat: setup at slow, hold at fast                +0.386, +0.027 ns              +0.354, +0.030 ns
worst setup path                                 ``u_desc_ram`` read into       ``u_desc_ram`` read into
                                                 ``desc_rdata[2]``              ``desc_rdata[29]``
clock insertion and skew (flat)                  1.563 to 1.839, 0.276 ns       1.630 to 2.056, 0.426 ns
                                                 (8,059 flops)                  (8,067 flops)
SRAM clock pins, slow                            not recorded                   1.217 to 1.701 ns
power at the workload, slow                      79.07 mW                       79.41 mW
static drop at slow                              0.117%                         0.092%
timed and excepted endpoints                     28,625, 7,274                  27,935, 6,544
cells placed, without fill                       24,179                         24,678
global route after the tree                      1 edge one track over          2 edges one track over
two instances: setup at slow, hold at fast       +0.444, +0.386 ns              +0.430, +0.498 ns
capture at the core clock, fastest               159.2 MHz                      158.4 MHz
instance in a memory test, tiles idle            47.71 mW                       48.23 mW
hand-off SDC read back: setup, hold              not recorded                   +0.354, +0.030 ns
mutants caught (all, control)                    86.7%, 95%                     86.7%, 95%
===============================================  =============================  ===========================

The skew grew by 0.15 ns on the new placement and stays within the 0.7 ns limit; we did not trace
where in the tree it grew. The views' insertion moved by 0.05 ns at slow.

``scripts/parasitics_correlation.py`` on this top: 202 of the 4,448 load pins of nets over 500 um have
a wire delay more than 10% from sign-off's at slow (183 at fast, against 234 of 4,541 at release 3.0),
and the flow's worst setup and hold lie within 0.001 and 0.003 ns of sign-off's (+0.355 against
+0.354 ns, +0.027 against +0.030 ns).
