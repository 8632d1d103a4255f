arauca-wfg interface
====================

This page lists what is seen at the ports and in the registers of ``arauca_wfg``. The behaviour behind
them is in :doc:`specification`, whose rules on the order of requests and on resets apply here too.

Ports
-----

==================  =====  ====  ======  =========================================================
port                width  dir   edge    function
==================  =====  ====  ======  =========================================================
clk_core            1      in    north   core clock, 137.5 MHz specified, signed off up to 150 MHz
clk_apb             1      in    north   APB clock, 50 MHz, asynchronous to clk_core
rst_core_n          1      in    north   core reset, active low, asynchronous assert
rst_apb_n           1      in    north   APB reset, active low, asynchronous assert
sync_in_time        48     in    west    array time, one count a core cycle
sync_in_strobe      1      in    west    a command stands on sync_in_cmd
sync_in_cmd         4      in    west    command code
sync_out_time       48     out   east    sync_in_time two cycles later, same y offsets and layer
sync_out_strobe     1      out   east    sync_in_strobe two cycles later
sync_out_cmd        4      out   east    sync_in_cmd two cycles later
smpN_i, smpN_q      16     out   south   sample of tile N (N = 0 to 3), signed, real and imaginary
smpN_tag            4      out   south   slot of the sample (element 16N + tag)
smpN_valid          1      out   south   the sequence runs for this sample
lb_i, lb_q          16     in    north   loopback sample, signed
lb_valid            1      in    north   the loopback sample is valid
apb_addr            16     in    north   byte address; bits 1:0 are ignored
apb_sel             1      in    north   APB select
apb_enable          1      in    north   APB access phase
apb_write           1      in    north   1 for a write
apb_wdata           32     in    north   write data
apb_rdata           32     out   north   read data, valid with apb_ready in a read
apb_ready           1      out   north   the access ends in this cycle
apb_slverr          1      out   north   the access ended in error and had no effect, except for an access
                                         cut by a core reset
scan_en             1      in    north   scan shift enable
scan_mode           1      in    north   scan test mode: bypasses the reset synchronizers
scan_in             9      in    north   scan chain inputs
scan_out            9      out   north   scan chain outputs
pos_strap           2      in    north   position of the instance on the sync bus, static
==================  =====  ====  ======  =========================================================

Timing at the ports
~~~~~~~~~~~~~~~~~~~

The sync bus, the sample streams and the loopback input are synchronous to ``clk_core``; the APB ports to
``clk_apb``. Budgets count from the mean clock arrival at the instance's registers.

===============  ====================  ===========================================================
ports            budget                outside the instance
===============  ====================  ===========================================================
sync_in_*        2.6 ns input delay    the western neighbour's ``sync_out`` register
sync_out_*       2.6 ns output delay   the eastern neighbour's ``sync_in`` register
smpN_*           3.3 ns output delay   the element serializers
lb_*             3.6 ns input delay    the loopback receiver
apb_*            8 ns in and out       the APB interconnect, timed to ``clk_apb``
===============  ====================  ===========================================================

Hold is checked with an input and output delay of 0 on every port. The drivers and loads that the
constraints assume are listed in :doc:`integration`.

Registers
---------

Registers are 32 bits wide at byte addresses. Unlisted bits read 0 and ignore writes. An access to an
unmapped address, or a write to a read-only register or window, ends with ``apb_slverr`` and has no effect.
Every register is reset by ``rst_core_n``.

=======  ===============  ======  ===========  ===============================================================
offset   name             access  reset        contents
=======  ===============  ======  ===========  ===============================================================
0x0000   ID               RO      0x57460003   block identifier; the low half is the revision, 3 from release 3.0
0x0004   STATUS           RO      0            [0] running, [1] armed and waiting for the first start,
                                               [2] a pulse in progress, [3] a learner update pending. For a
                                               read that the core takes in the cycle of local time c, bit 3
                                               reads 1 from c = S + 1. It reads 0 from the cycle after a drop
                                               or cancel, from U + 1 when nothing was captured, from U + 2
                                               after a jump that leaves products on their way, and otherwise
                                               from U + 3, after the update's write.
0x0008   EVENTS           W1C     0            [0] ARM_LATE, [1] LEARN_DONE, [2] LEARN_SKIPPED,
                                               [3] LEARN_CANCELLED, [4] TABLE_TIMEOUT, [5] ARM_REFUSED
0x000C   POSITION         RO      --           [1:0] pos_strap
0x0010   START_TIME_LO    RW      0            first start time, bits 31:0
0x0014   START_TIME_HI    RW      0            first start time, bits 47:32 in [15:0]
0x0018   LFSR_SEED        RW      1            LFSR seed loaded at ARM
0x001C   ENV_LEVEL        RW      19897        [15:0] envelope level
0x0020   ENV_STEP         RW      0xFFFF       [15:0] envelope step a cycle
0x0024   LEARN_CTRL       RW      0            [5:0] element, [13:8] step shift
0x0028   LB_DELAY         RW      16           [11:0] loopback delay X in cycles, 16 to 4064
0x002C   DESC_INDEX       RO      0            [7:0] entry of the pulse in progress, else of the next pulse (0 after ARM); not defined after the sequence stops
0x0030   FREQ0            RW      0            channel 0 frequency word, shadow
0x0034   FREQ1            RW      0            channel 1 frequency word, shadow
0x0038   FREQ2            RW      0            channel 2 frequency word, shadow
0x003C   FREQ3            RW      0            channel 3 frequency word, shadow
0x0040   TIME_LO          RO      --           local time bits 31:0; the read also latches bits 47:32
0x0044   TIME_HI          RO      0            [15:0] local time bits 47:32 latched by the last TIME_LO read
0x0048   MBIST_CTRL       RW      0            [6:0] memory select mask, a bit a macro; [8] start (write 1),
                                               reads 0
0x004C   MBIST_STATUS     RO      0            [0] busy, [1] done, [2] fail, [14:8] failed macros
0x0050   MBIST_FAIL       RO      0            first failure: [7:0] address, [10:8] macro, [13:11] element,
                                               [14] background (1 checkerboard), [31] valid
=======  ===============  ======  ===========  ===============================================================

Table windows
~~~~~~~~~~~~~

===============  ================================  ======  =================================================
window           entry                             access  contents
===============  ================================  ======  =================================================
0x1000-0x17FF    descriptor i: 0x1000 + 8i, +4     RW      +0 bits 31:0, +4 bits 63:32
0x2000-0x23FF    code word i: 0x2000 + 4i          RW      32 code bits, bit 0 first
0x3000-0x3FFF    steering (beam b, element e):     RW      [15:0] steering phase, units of 2 pi / 2^16
                 0x3000 + 4 (64b + e)
0x4000-0x43FF    coefficient (channel c,           RW      [15:0] real, [31:16] imaginary, Q2.14
                 element e): 0x4000 + 4 (64c + e)
0x5000-0x53FF    capture entry i: 0x5000 + 4i      RO      [15:0] lb_i, [31:16] lb_q
===============  ================================  ======  =================================================

A descriptor is 64 bits and is written whole. A write of the low word (+0) goes to a staging register
only. A write of the high word (+4) writes the high word and the staged low word to the table in one
access. A read of the low word reads the whole entry, returns bits 31:0 and keeps bits 63:32, which a read of
the high word then returns without a table access. So software writes low then high, and reads low then
high. A high-word write or read that is not preceded by its low-word access uses whatever the staging
registers hold.

The steering entry of (b, e) is the 16-bit field e / 16 of steering word 16b + (e mod 16). The coefficient
of (c, e) is the 32-bit half (e / 16) mod 2 of word 16c + (e mod 16) in coefficient table e / 32. The APB
writes only that field, through the macros' bit mask.
