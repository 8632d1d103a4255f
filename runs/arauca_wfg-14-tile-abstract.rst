arauca_wfg-14: the top laid out again on the tile's new abstract
================================================================

The tile's density fill covers its Metal5 between the straps below 420 um, so its abstract now obstructs
Metal5 in the box (10, 10) to (566, 420) um (plan, section Fill). Release 3.0's top routed no
Metal5 inside that box, but the abstract is an input of every stage of the top, and the global router's
capacity over the tiles changed with it. Global placement is routability-driven, so the top's placement,
and all that follows it, came out different from release 3.0's from the same synthesis and settings. The
tile itself is byte for byte release 3.0's (``final.def`` and ``final.v``).

A hold round that broke a slew limit
------------------------------------

On the new placement the first route left hold at -6 ps, so the hold round after the detailed route ran
(release 3.0's did not). With the missed-only option of run hold-round-01 it added four buffers, all at
SRAM pins, and one of them, a ``sg13g2_buf_1`` driving ``u_desc_ram``'s ``A_ADDR[4]`` through a long
wire, broke the pin's slew limit at sign-off:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_desc_ram.u_macro/A_ADDR[4] 0.6272 ns (at most 0.5952)

The round ran with ``-skip_design``, so nothing mended the limits after its buffers. It now calls the
design repair as the first round does (``tools/hooks/routed.tcl``), which brought the router's count of
pins at or over a limit from 6 back to the 4 that it had before the round, and sign-off's electrical
check passes (``signoff run --only parasitics,electrical,slack``).

Figures
-------

``signoff run signoff/arauca_wfg.toml`` on the filled GDS, ``make checks`` and the test power run:

===============================================  ==========================  ==========================
figure                                           release 3.0 (arauca_wfg-13)  arauca_wfg-14
===============================================  ==========================  ==========================
setup at slow, hold at fast (sign-off)           +0.418, +0.030 ns           +0.386, +0.027 ns
flat: setup at slow, hold at fast                +0.418, +0.030 ns           +0.386, +0.027 ns
worst setup path                                 ``u_refdly_ram`` read into  ``u_desc_ram`` read into
                                                 ``u_learner.reference_i``   ``u_sequencer.desc_rdata``
clock insertion and skew (flat, 8,059 flops)     1.578 to 1.906, 0.328 ns    1.563 to 1.839, 0.276 ns
power at the workload, slow                      79.06 mW                    79.07 mW
static drop at slow                              0.10%                       0.117%
placed cells (without fill)                      24,293                      24,179
hold buffers of the routed round                 none                        4, at SRAM pins
global route after the tree                      1 edge one track over       1 edge one track over
                                                 (957.6, 813.6)              (964.8, 813.6)
two instances: setup at slow, hold at fast       +0.276, +0.438 ns           +0.444, +0.386 ns
capture at the core clock, fastest               160.0 MHz                   159.2 MHz
instance in a memory test, tiles idle            47.76 mW                    47.71 mW
mutants caught (all, control)                    86.7%, 95%                  86.7%, 95%
===============================================  ==========================  ==========================

The first run of the top's sign-off on this layout failed only its DRC, at three TopMetal1 fill boxes
(run fill-01). The edge of the route after the tree lies one gcell east of release 3.0's, at the same
mouth of the south row's west gap, and the pending row stands as it was. The flow against sign-off
comparison of long nets (``scripts/parasitics_correlation.py``) was not run on this top.
