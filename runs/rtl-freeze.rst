rtl-freeze: RTL frozen at commit 763b4d8
========================================

The RTL was frozen at commit 763b4d8, after the first full pass of both levels had been through
routing and a whole sign-off run. Nothing in those runs called for a further RTL change: the tile and
the top meet setup and hold at every corner and mode with margin (runs wfg_tile-08 and arauca_wfg-06),
the bench passes bit for bit, coverage is 100% of lines and branches at the tile and above 90% at the
top, and the mutant draws pass at both levels.

The last RTL changes before the freeze removed two internal assertions that read state before the
first reset (commit 763b4d8), and added reset-qualified protocol assertions (commit e6e5e32). Later
RTL changes need a reason from a report, a review case or a failing test, named in their commit.

Open at the freeze, none of them in the RTL:

- 21 tracks of global-route overflow in the top's feeder band (design review DR-8 and DR-10).
- The top's Liberty views carry no timing arcs for ``scan_mode``, ``rst_core_n``, ``rst_apb_n`` and
  ``pos_strap`` (own check ``check-views``).
- The top's IR drop is computed with feeds on all its TopMetal1 pins, not yet at the chip's TopMetal2
  crossings.
