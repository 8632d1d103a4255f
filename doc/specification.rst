arauca-wfg specification
========================

arauca-wfg generates the coded, predistorted transmit samples for 64 elements of a phased-array
ionospheric radar. Four instances sit side by side on the exciter die and drive the 256-element panel.
Inside one instance, four hardened sample tiles (``u_tile0`` to ``u_tile3``, west to east) each emit one
complex sample per cycle of ``clk_core`` (137.5 MHz) and serve 16 elements in turn, so every element gets
one sample every 16 cycles (8.59 MS/s). The top level runs the pulse sequencer, four carrier NCOs, the
envelope ramp, the feeder that fans table words out to the tiles, the loopback learner that adapts one
element's correction per pulse, and the APB register interface.

The specified core clock is 137.5 MHz. An implementation may be graded faster, and release 2.2 is signed
off at 150 MHz (6.6667 ns, 9.375 MS/s an element). Every figure in cycles stays as it is at any grade, for
example the latency of 20 cycles, the two-cycle pass-through and the 16-cycle frame, and only their length
in time scales with the period.

This page gives everything that is visible at the ports and in the registers. The reference model in
``model/`` implements it bit for bit. Ports and registers are listed in :doc:`interface`.

Time and the array sync bus
---------------------------

Time on the array is a 48-bit count of core cycles, driven by the array master on ``sync_in_time`` in
every cycle and incremented by one each cycle. The master must not jump the time while a sequence is armed
or runs. ``sync_in_strobe`` marks a command on ``sync_in_cmd`` in
the same word. The instance registers the bus twice and drives it out on ``sync_out_*``, so
``sync_out_*`` equals ``sync_in_*`` of two cycles earlier. These two registers have no reset and no clock
gate: the bus passes through an instance in every state, including its own core reset.

An instance at position ``pos_strap = p`` sees every bus word 2p cycles after instance 0. It delays its
own copy of the bus by a further 2(3 - p) cycles behind the two pass-through registers, so all four
instances decode each word in the same cycle, 8 cycles after instance 0 saw it at its port. The time field
of the decoded word is the instance's **local time**. In every cycle

    local time = (``sync_in_time`` at this instance's port) + 2p - 8, modulo 2^48.

The strap delay registers, like the pass-through registers, have neither reset nor clock gate. Only the
command decoder behind them is reset. ``pos_strap`` is a static strap and must not change while
``rst_core_n`` is high.

Commands
~~~~~~~~

A command acts in the cycle whose local time equals the time field of its word, in every instance.

========  ========  ==============================================================================
code      name      action at local time T
========  ========  ==============================================================================
0         NOP       none
1         ARM       NCO load as for NCO_LOAD, LFSR seeded, sequence armed for the start time in
                    ``START_TIME``; a sequence that runs stops at T first
2         HALT      no further pulse starts; a pulse in progress at T is completed
3         ABORT     the sequence stops at T and a pulse in progress is cut
4         NCO_LOAD  all four NCO accumulators cleared and loaded with the shadowed frequency words
5 to 15   --        reserved, ignored
========  ========  ==============================================================================

While the core is in reset, commands are ignored. All instances share ``rst_core_n``. Every instance acts
on a command whose word stands at instance 0's port in the cycle in which ``rst_core_n`` rises, or later,
because that word is decoded 8 cycles later and the core reset is released 2 to 3 cycles after the rising
edge. A command that reaches instance 0 more than 6 cycles before the rising edge is ignored by every
instance alike. The master sends no command in the 6 cycles before ``rst_core_n`` rises, where the
synchronizers of different instances may decide differently.

**ARM.** ARM at local time T reads ``START_TIME`` as the first start time S0. The sequence is armed when
(S0 - T) mod 2^48 lies between 32 (the least lead) and 2^47 - 1. With a shorter lead, or a start time in
the past, the sequence is not armed and the event ARM_LATE is set. While a memory test runs, ARM is
refused and the event ARM_REFUSED is set (see Memory test), beside ARM_LATE if its lead is also too
short. The NCO load and the LFSR seeding take place
in each case. Every ARM first stops a sequence that runs or is armed, whether or not it arms the new one.

A command whose local time T equals a pulse's start time acts first, so that pulse does not start when
the command is HALT or ABORT, and is replaced by the new sequence when it is ARM.

**HALT.** HALT at T when the sequence is armed but has not started yet returns it to idle. When a pulse is
in progress at T (S < T < S + length), the sequence stops at the end of that pulse, or at the next start
time if that comes first. Otherwise it stops at T.

**ABORT.** The sequence stops at T. A pulse in progress is cut at T, and a pending learner update is
dropped (event LEARN_SKIPPED).

The sequence **runs** from its first start time S0 until it stops. A sample of local time t is valid when
the sequence runs at t.

Sample timing
-------------

A frame is 16 cycles. The sample of local time t belongs to slot k = t mod 16, and every tile works on that
slot in that cycle. Element e of the instance (0 to 63) is slot e mod 16 of tile e / 16, and the panel
element is 64p + e.

The sample of time t leaves the instance on ``smpN_*`` in the cycle whose local time is t + L, where

    L = 11 + ceil(N / 2) = 20 cycles at N = 18 CORDIC iterations (``CORDIC_ITERATIONS``),

for every element, every tile and every instance. The cycle of local time t is the sample's start-time
match when t is the first of the element's slots at or after the pulse's start time, so L is the latency
from the start-time match to each element's first sample (limit 22).

============================  =========  ================================================
stage                         cycles     work
============================  =========  ================================================
match                         1          pulse membership, offset in pulse, baud and code
envelope                      2          ramp product (two stages), NCO and code registered
feeder                        1          broadcast values at the tiles' edge
tile input                    1          port registers
phase                         1          carrier + steering + code, quadrant fold
CORDIC                        ceil(N/2)  two iterations a stage, round and saturate
complex multiply              3          partial products, product sums, real and imaginary sums
round                         1          round half away from zero, saturate
tile output                   1          port registers
============================  =========  ================================================

``smpN_valid`` is 1 for the sample of time t when the sequence runs at t. ``smpN_tag`` is t mod 16.
``smpN_i`` and ``smpN_q`` are zero whenever ``smpN_valid`` is 0 and between pulses. ``smpN_tag`` is only
defined while ``smpN_valid`` is 1.

Pulses
------

Descriptors
~~~~~~~~~~~

The sequence is a list of 64-bit descriptors in the descriptor table, starting at entry 0. Pulse n uses
entry n, and the entry after one with the last flag, and after entry 255, is entry 0, so the list repeats
until HALT or ABORT.

=======  ===========  ==================================================================
bits     field        meaning
=======  ===========  ==================================================================
22:0     interval     cycles from this pulse's start to the next one; values below 32 count as 32
33:23    bauds        pulse length in bauds; 0 gives a silent pulse that only keeps the timing and
                      ignores the learn flag
45:34    baud_len_m1  baud length in cycles, minus one (1 to 4096 cycles)
47:46    code_kind    0 no code, 1 stored code, 2 LFSR code, 3 reserved (taken as no code)
55:48    code_addr    first code word of a stored code
57:56    channel      frequency channel: NCO and coefficient set
61:58    beam         steering set
62       learn        the learner adapts its element during this pulse
63       last         the next pulse uses entry 0
=======  ===========  ==================================================================

Pulse n starts at S_n. S_0 is the ARM start time and S_(n+1) = (S_n + interval_n) mod 2^48. Its length is
len = bauds x (baud_len_m1 + 1) cycles. The sample of time t belongs to pulse n when
(t - S_n) mod 2^48 < len and the next pulse has not started yet, so a pulse longer than its interval is cut
at the next start. All time arithmetic is modulo 2^48, and a sequence that crosses the wrap loses no pulse.

For a sample in a pulse, k = (t - S) mod 2^48 is its offset and b = floor(k / baud_len) its baud.

Codes
~~~~~

The code bit c of baud b adds pi to the sample's phase when it is 1.

- No code: c = 0.
- Stored code: c is bit (b mod 32) of code word (code_addr + floor(b / 32)) mod 256.
- LFSR code: a 32-bit Galois LFSR with the polynomial x^32 + x^22 + x^2 + x + 1. Its state s gives
  c = s[0] for the current baud, and steps to (s >> 1) XOR (s[0] ? 0x80200003 : 0) after the last sample
  of every baud that is sent whole, in an LFSR-coded pulse, including the pulse's last baud. A baud that the
  next start, ABORT or ARM cuts short does not step it. ARM loads s from ``LFSR_SEED`` (0 is taken as 1),
  and the seed wins over a step in the same cycle. Pulses of other kinds leave s alone.

Envelope
~~~~~~~~

Every sample in a pulse has the amplitude

    a = min(ENV_LEVEL, ENV_STEP x min(k + 1, len - k, 4095))

so the pulse rises by ``ENV_STEP`` a cycle from its first sample and falls alike towards its last one.
Outside a pulse a = 0. The CORDIC gain K = 1.6468 is removed here: the reset value of ``ENV_LEVEL`` is
floor(32767 / K) = 19897, which brings a full-scale envelope to 16-bit full scale at the CORDIC output.
The reset value of ``ENV_STEP`` is 0xFFFF, a rectangular pulse.

Carrier NCOs
~~~~~~~~~~~~

Each frequency channel has a 32-bit phase accumulator. NCO_LOAD or ARM at local time T copies the four
``FREQ`` shadow registers into the working frequency words and clears the accumulators, so that for
t >= T the accumulator of channel ch holds

    acc_ch(t) = F_ch x (t - T) mod 2^32.

The accumulators run in every cycle, between pulses too, so a channel keeps its phase. After a core reset
both accumulators and working words are zero until the next NCO_LOAD or ARM. Because every instance loads
at the same local time, every instance has the same carrier phase at the same local time, wherever its APB
writes fell. The carrier phase of a sample is acc_ch(t)[31:14], for the channel of its pulse.

Tiles
-----

Phase
~~~~~

For element e of tile i at slot k, with beam b and channel ch of the pulse, the tile adds

    theta = (carrier + (steer << 2) + (c << 17)) mod 2^18

where steer is the 16-bit steering phase of entry (b, e) and theta counts in units of 2 pi / 2^18.

CORDIC
~~~~~~

The CORDIC rotates (a, 0) by theta in N = ``CORDIC_ITERATIONS`` iterations (13 to 18 accepted, 18 built).
The top two bits of theta select the quadrant, which sets the start vector with A = 4a: (A, 0), (0, A),
(-A, 0) or (0, -A). The residual angle z0 = theta[15:0] << 2 then counts in units of 2 pi / 2^20.
x and y are signed with two fractional bits and are wide enough that no input wraps. Iteration i
(0 to N - 1) takes d = +1 when z >= 0, else -1, and computes

    x' = x - d (y >>> i),  y' = y + d (x >>> i),  z' = z - d ATAN_i,  ATAN_i = round(2^20 atan(2^-i) / (2 pi)).

The result is rounded to whole units, half away from zero, and saturated to [-32768, 32767]. This is the
uncorrected sample at the output scale, which also feeds the reference tap.

Correction and rounding
~~~~~~~~~~~~~~~~~~~~~~~

The coefficient (cr, ci) of element e for the pulse's channel is Q2.14 (16384 is 1.0). The tile forms the
exact products

    P_re = X cr - Y ci,  P_im = X ci + Y cr

and rounds each to P / 2^14, to nearest with ties away from zero, saturated to [-32768, 32767].

Tile ports
~~~~~~~~~~

The tile is hardened alone, so its own ports are specified too. With M = ceil(N / 2) (9 at N = 18):

- A sample's broadcast values (``fd_valid``, ``fd_tag``, ``fd_carrier``, ``fd_steer``, ``fd_code`` and
  ``fd_env``) stand at the tile's ports in one cycle F. Its coefficient (``fd_coef_re``, ``fd_coef_im``)
  stands there in cycle F + 1 + M.
- The corrected sample leaves on ``smp_i``, ``smp_q``, ``smp_tag`` and ``smp_valid`` in cycle F + 7 + M,
  with the tag and valid bit that came with it.
- ``fd_ref_slot`` is read in cycle F + 1 + M. When the sample's tag equals that slot, valid or not,
  ``ref_i`` and ``ref_q`` show its CORDIC output in the 16 cycles from F + 3 + M to F + 18 + M, which is
  zero for an invalid sample (its ``fd_env`` is 0). Where two such windows overlap, the later sample shows
  from its own F + 3 + M on, so an invalid sample with the slot's tag inside a valid one's window cuts
  the valid one's window short. The top sends each tag once in 16 cycles, so its windows never overlap.
  ``ref_*`` are not defined in other cycles.
- A sample whose ``fd_env`` is 0 leaves as zero. The top sends ``fd_env`` = 0 with every invalid sample,
  and ``smp_*`` and ``ref_*`` are not defined for an invalid sample with another envelope. ``smp_tag`` is
  defined only while ``smp_valid`` is 1.
- ``rst_core_n`` clears every register within the cycle, so ``smp_*`` and ``ref_*`` are zero during reset,
  and samples in flight leave as zero invalid samples. ``smp_*`` stay zero, ``smp_tag`` included, until the
  first valid sample taken after the reset leaves. The first sample taken after a reset is the one at
  the ports in the cycle in which ``rst_core_n`` rises.
- ``scan_out`` carries the scan chains in the netlist and is tied low in the RTL. It has no function
  outside scan shift. Scan shift (``scan_en`` high) leaves every register and every table word undefined,
  because the tables' enables are not held off during it: after a scan test the core must be reset and
  the tables loaded again.

Loopback learner
----------------

Once per pulse with the learn flag, the learner adapts the coefficient of one element e. The element
(``LEARN_CTRL.element``), the step shift s (``LEARN_CTRL.shift``) and the loopback delay X (``LB_DELAY``,
16 to 4064 cycles, values outside count as the nearer end) are taken at the pulse's start time S.

Reference
~~~~~~~~~

The reference of element e for sample time t (t mod 16 = e mod 16) is its CORDIC output, before the
correction. Its reference cycle is the cycle in which that sample is at the ports, of local time t + L.
While the sequence runs, the learner writes e's reference into its delay line once a frame, with zero
samples wherever the sequence does not run.

Pairing and gradient
~~~~~~~~~~~~~~~~~~~~

A loopback sample at the ``lb_*`` ports in the cycle of local time t + L + X, with ``lb_valid`` high, pairs
with the reference of sample t when S <= t < S + len (modulo 2^48). These pairs form the window, which is
the pulse shifted by L + X, so nothing written before the pulse can enter it. For each pair, with the
reference r and the loopback sample l, the error is d = r - l (17 bits a part), and the two 40-bit
accumulators, cleared at S, take in order

    G_re = sat40(G_re + d_re r_re),  G_re = sat40(G_re + d_im r_im),
    G_im = sat40(G_im + d_im r_re),  G_im = sat40(G_im - d_re r_im)

where sat40 saturates to [-2^39, 2^39 - 1]. The sum is the gradient of the error power against the
coefficient, with the loopback path's gain left out. The update therefore converges only while that path's
phase lies within 90 degrees of zero. The loopback path must be calibrated to that before learning.

The master may jump the time after HALT while a learned update is pending, within two bounds that come
from pairing by local time. A loopback sample must not pair with a reference whose reference cycle is
still to come, which a jump ahead by more than X cycles soon after the stop would cause. The learner
keeps a reference for 4,092 cycles after its reference cycle, so a jump back must not make a sample pair
with an older one, which bounds a jump back to 4,092 - X cycles.

A jump by part of a frame (not a multiple of 16 cycles) is allowed too, also while the update is pending.
After such a jump, and as long as the update is pending, no loopback sample may arrive with ``lb_valid``
high in a cycle whose local time lies in the window's span (S + L + X to S + len + L + X - 1). The jump
moves the loopback samples still in flight into another element's slot (t mod 16), so a pair formed after
it would pair e's reference with that element's sample. The master can, for example, jump by part of a
frame after the last pair once the loopback is quiet, or around U.

Update
~~~~~~

The learner captures e's coefficient c for the pulse's channel from the feeder's first read of it in the
pulse. When the window has closed it writes

    c'_re = sat16(c_re + sat16(G_re >>> s)),  c'_im = sat16(c_im + sat16(G_im >>> s))

back into the coefficient table. The update is decided in the cycle whose local time is
U = S + len + L + X + 12 and written in the next cycle. The next pulse must therefore start after U, so the
least gap after a learned pulse is X + L + 13 cycles (X + 33 at N = 18). If a pulse starts at or before U, or ABORT or ARM acts at or before U,
the update is dropped and the event LEARN_SKIPPED is set. HALT does not drop it. A learned pulse too short
to hold a sample of the element captures nothing, writes nothing and still sets LEARN_DONE. An APB
write to the same coefficient (same channel and element) that is performed after the capture and before
U also drops the update and sets LEARN_CANCELLED, so that software's value stands. An APB write performed
before the capture is captured, one performed at U is overwritten by the update, and later ones overwrite
it. A write counts as performed at the local time of the cycle in which the coefficient table takes it.
Otherwise LEARN_DONE is set when the update is written. The first drop or cancel decides the outcome: it
sets its event, and nothing later is judged. A drop and a cancel in the same cycle set both events.

A time jump after HALT can change this in two ways. A jump ahead that brings U within 13 cycles of the
last pair's loopback sample leaves that pair's products on their way at U: the update is still decided at
U, and LEARN_DONE is set then and the pending bit of ``STATUS`` reads 0 from U + 2, but the coefficient is written
only once they are in, up to 13 cycles after U. An APB read of the coefficient in those cycles returns the
old or the new value, an APB write of it performed in them stands, and a core reset in them may lose the
update. A jump that passes over U, with no cycle at U, leaves the update undecided and ``STATUS`` keeps its
pending bit. ARM, ABORT and pulse starts past U drop nothing, and no later pulse's read is captured. A
write of the coefficient performed after the capture while the local time is past U cancels the update if
the local time later comes back to U, which then sets LEARN_CANCELLED. Otherwise the update is decided if
the local time comes back to U, and is discarded without an event when the next learned pulse starts or
the core is reset.

The corrected output is saturated, so the learner also needs amplitude headroom: with a full-scale envelope
and a loopback gain below 1, the coefficient that the update seeks (1/g) drives the output into saturation
and keeps climbing to the rail. Learn with ``ENV_LEVEL`` at most ``|g|`` times its full-scale value.

Capture
~~~~~~~

The capture table keeps the first 256 loopback samples with ``lb_valid`` high from the cycle of local time
S + L + X on, for each learned pulse, at entries 0 to 255. A later learned pulse closes the capture at
its start time and opens it again at its own S + L + X. A time jump
that passes over S + L + X opens the capture in the first cycle after the jump.

Tables and the order of requests
--------------------------------

The seven SRAMs hold the tables below. The core's own user always comes first, and an APB access waits for
a cycle that the core does not use. Neither reset clears a table. A word that has not been written since
power-up holds an arbitrary value, and an APB read of it returns that value.

=====================  ==========  =========================================  =======================
table                  macro       core users                                 APB
=====================  ==========  =========================================  =======================
descriptors            256 x 64    sequencer: one read a pulse                read, staged write
codes                  256 x 32    sequencer: one read each 32 bauds          read, write
steering               256 x 64    feeder: one read a cycle of a pulse         read, write (16 bits)
coefficients 0 and 1   64 x 64     feeder: one read a cycle; learner update    read, write (32 bits)
reference delay        256 x 32    learner: one write and one read a frame     none
capture                256 x 32    learner: one write a loopback sample        read
=====================  ==========  =========================================  =======================

Where requests meet on one word, the outcome is as follows.

- The sequencer fetches descriptor n + 1 in the cycle of local time S_n + 1 (descriptor 0 at T + 1, after
  an ARM at T).
  An APB write to that entry that is performed before the fetch is used, a later one takes effect the next
  time round. The same holds for code words, which are fetched ahead of the baud that needs them, so a
  code word should not be written while a pulse that uses it can be in flight.
- The feeder reads steering and coefficient entries only for samples inside a pulse. An APB access to
  those tables waits for the end of the pulse's reads, so it never changes a pulse in flight. The feeder
  reads the steering entry of the sample of time t at local time t + 2 and its coefficient at t + 12, so
  a pulse holds the steering table from S + 2 to S + len + 1 and the coefficient tables from S + 12 to
  S + len + 11.
- The learner's update against an APB write of the same coefficient: see Update.
- An APB read of the capture table while a capture runs returns the old or the new sample of that entry.
- An APB access to a table that does not find a free cycle within 1024 core cycles ends with
  ``apb_slverr`` and has no effect, and the event TABLE_TIMEOUT is set.
- A table access that an APB reset cuts while it waits is still finished by the core side, with or
  without effect. The next access, whatever its address, waits until then.

Memory test
-----------

Release 3.0 adds a memory built-in self-test (MBIST) of the seven SRAMs. It runs at the core clock through
each macro's own BIST port (``A_BIST_*``), so the functional paths into the macros gain no multiplexer. One
controller, ``wfg_mbist`` (instance ``u_mbist``), broadcasts the address, the operation, the background and
its polarity. A collar, ``wfg_mbist_collar``, inside each SRAM wrapper (``u_desc_ram.u_collar`` and so on)
builds the BIST port's data and bit mask from them, compares the macro's read data in the output registers
at the macro's pins, one cycle after the read, and keeps a sticky fail flag.

Macros are numbered in the order below, which is also their bit in the select mask and in ``MBIST_STATUS``.

======  ==================  ==========
number  instance            words
======  ==================  ==========
0       ``u_desc_ram``      256 x 64
1       ``u_code_ram``      256 x 32
2       ``u_refdly_ram``    256 x 32
3       ``u_capture_ram``   256 x 32
4       ``u_coef_ram0``     64 x 64
5       ``u_steer_ram``     256 x 64
6       ``u_coef_ram1``     64 x 64
======  ==================  ==========

Algorithm
~~~~~~~~~

The controller counts addresses 0 to 255. A collar of a 64-word macro acts only on addresses 0 to 63 and
leaves its macro idle at the others. Write data and expected data come from a background B and a
polarity: ``0`` stands for B and ``1`` for its complement. The solid background is all zeros. The
checkerboard background has bit i of the word at address a equal to (i + a) mod 2, in the macro's logical
bit and address order. The test runs these elements, n = 256 operations each way:

=======  ===========  ==========================  =====================================================
element  background   operations at each address  order
=======  ===========  ==========================  =====================================================
0        solid        w0                          addresses 0 to 255
1        solid        r0, w1                      up, 0 to 255
2        solid        r1, w0                      up
3        solid        r0, w1                      down, 255 to 0
4        solid        r1, w0                      down
5        solid        r0                          up
0 to 5   checkerboard as above                    as above
6        checkerboard w1 through mask M, then r   up
=======  ===========  ==========================  =====================================================

Elements 0 to 5 are March C- (10n) on each background. Element 6 writes the complement of the
checkerboard through the bit mask M(a), whose bit i is (i + a) mod 2, so only the bits that hold 1 are
written, and reads the word back, which must then be all zeros. An element's operations at one address
run in consecutive cycles, one operation a cycle, and all selected macros run in step. In all, 5,632
operations. After a test that passes, every word of a selected table holds zero.

What the test covers. In the arrays: stuck-at, transition, address-decoder and unlinked coupling faults
(inversion, idempotent and state), which March C- detects in each background, and the checkerboard adds
neighbouring-bit patterns in the logical order. Element 6 detects a bit-mask bit that lets its bit be
written while masked (stuck at 1); one that blocks its bit (stuck at 0) already fails element 1 or 2. It
also covers each macro's BIST multiplexer and the read path into the pin registers. What it does not
cover: the functional inputs ``A_ADDR``, ``A_DIN`` and ``A_BM`` and the functional enables, which only
function exercises, the functional write data and mask formatting, linked and pattern-sensitive faults
beyond the two backgrounds, retention, and the physical bit order of the array, which the checkerboard
follows only as far as the logical order does.

Registers
~~~~~~~~~

``MBIST_CTRL`` (0x0048) holds the select mask in bits 6:0 and a start bit, bit 8, which reads 0. A write
with bit 8 low stores the mask, whatever the rest of the block is doing, unless a test runs. A write with
bit 8 high stores the mask and starts a test of the selected macros, if the start is accepted. ``MBIST_STATUS`` (0x004C) gives BUSY (bit 0), DONE (bit 1, a test has
ended since the last start), FAIL (bit 2, some macro failed) and the failed macros (bits 14:8).
``MBIST_FAIL`` (0x0050) holds the first failure: the word address (bits 7:0), the macro number (bits
10:8), the element (bits 13:11), the background (bit 14, 1 for the checkerboard) and VALID (bit 31). Where
several macros fail in the same cycle, the lowest number is recorded. A failure does not stop the test:
the March runs to its end, and every later failure only sets its macro's bit. FAIL, the failed macros
and ``MBIST_FAIL`` may change while BUSY is 1 and are final once DONE reads 1. A start clears DONE, FAIL,
the failed macros and ``MBIST_FAIL``, and a core reset clears all three registers.

Starting a test
~~~~~~~~~~~~~~~

A write that starts a test is accepted only when, in the cycle in which the core takes it:

- the select mask written is not zero and no test is running,
- ``scan_mode`` is low,
- the sequence neither runs nor is armed, no pulse is in progress, and no ARM acts in that cycle,
- the feeder's read pipeline is empty (no sample of a pulse left between the sequencer and the tiles'
  inputs),
- the learner has no coefficient write requested or held, no pair in flight, and its capture is closed
  (neither waiting for S + L + X nor open), and
- no learner update is pending, or the one that is pending is undecided: the local time has passed its U
  (U - t mod 2^48 is 2^47 or more) after a jump.

Otherwise the write ends with ``apb_slverr`` and has no effect: the mask, the results and the tables stay
as they were. An accepted start that finds an undecided update cancels it: the update is discarded, the
pending bit of ``STATUS`` clears and LEARN_CANCELLED is set. This is the way out of a jump over U, which
otherwise holds the update until the next learned pulse or a core reset. A capture that waits for
loopback samples that do not come stays open in the same way; only a core reset or a later learned pulse
closes it.

Run length. Call w the cycle in which the core takes the starting write. BUSY reads 1 in cycles w + 1 to
w + 5,639 and DONE reads 1 from cycle w + 5,640 on, when ``MBIST_STATUS`` and ``MBIST_FAIL`` hold the
results. A test therefore takes 5,639 core cycles: 37.6 us at 150 MHz and 41.0 us at 137.5 MHz. Each
selected macro's ``A_BIST_EN`` is high from cycle w + 4 to cycle w + 5,637. ``A_MEN`` and ``A_BIST_MEN``
are low in the cycle before and the cycle after each change of ``A_BIST_EN``, as the macro's datasheet
requires. The first BIST operation reaches the macros at the edge that ends cycle w + 5 and the last at
the edge that ends cycle w + 5,636.

During a test
~~~~~~~~~~~~~

- An APB access to any table window ends at once with ``apb_slverr`` and has no effect. That includes
  the descriptor's low-word write, which would only fill the staging register, and its high-word read,
  which would be served from the held word. Register accesses work as usual, and ``MBIST_STATUS`` and ``MBIST_FAIL`` can be read at any time. A write of
  ``MBIST_CTRL`` ends with ``apb_slverr`` and has no effect.
- ARM is refused: the sequence is not armed and the event ARM_REFUSED is set. As with ARM_LATE, the NCO
  load and the LFSR seeding take place. HALT, ABORT and NCO_LOAD act as usual, on an idle sequence.
- The loopback path takes no sample: ``lb_*`` is ignored, and no pair, reference or capture entry is
  made.
- The samples stay invalid and zero, and the sync bus passes through unchanged.
- A test destroys the selected tables' contents. Software loads them again afterwards. Tables that are not
  selected keep their contents.
- ``scan_mode`` raised during a test returns every macro to its functional port at once, since
  ``A_BIST_EN`` is held low while it is high. The controller runs on with its schedule, and
  ``A_BIST_EN`` of the selected macros rises again when ``scan_mode`` falls before the test's end. The
  results and the selected tables are then undefined, except that every selected macro fails whose
  compares in that time expect other data than its last read before ``scan_mode`` rose.

Resets during a test. A core reset ends the test at once: ``A_BIST_EN`` is cleared asynchronously, which
returns every macro to its functional port, the three registers return to their reset values, and the
selected tables are undefined. An APB reset alone does not stop the test; the results can be read once
the bridge is out of reset.

After a test. The first table access or sequencer fetch after a test reaches a macro no earlier than two
edges after its ``A_BIST_EN`` falls. An APB table access that starts while BUSY is 1 ends with
``apb_slverr``; one that starts later is served as usual.

APB and the clock crossing
--------------------------

The APB slave runs on ``clk_apb``. Every access crosses into ``clk_core`` over one four-phase request and
acknowledge handshake, each direction through a two-stage synchronizer, with the address and data held
stable while the request is up. A register access ends within 12 ``clk_apb`` cycles of its setup cycle and a table access
within 1024 ``clk_core`` cycles plus that. All registers live in the core domain.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a two-stage
synchronizer. With ``scan_mode`` high the synchronizers are bypassed and the ports drive the resets.

=============  ===============================================================================
reset          effect when asserted alone
=============  ===============================================================================
rst_core_n     The core returns to its reset state: every APB register takes its reset value, and
               the NCOs and the learner are cleared. The sequence stops and every tile's pipeline is cleared, so
               ``smpN_*`` are zero and invalid within one cycle. They stay zero, ``smpN_tag``
               included, until the first valid sample after the reset leaves the tile. Table
               contents are kept, except those of a memory test in progress, which ends and leaves its
               selected tables undefined. The sync bus passes through unchanged. Every APB access ends
               within 4 ``clk_apb`` cycles. One that the core had already answered may complete
               normally, and has then taken effect. Every other one ends with ``apb_slverr`` and, if
               it was in flight, may or may not have taken effect. Loopback samples that reached
               ``lb_*`` in the two cycles before the reset, and a coefficient update due to be written
               in the cycle in which it falls, may be lost.
rst_apb_n      The APB bridge is cleared and ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are low.
               No transfer is accepted until the reset has been released. The core side keeps its
               state, and a memory test runs on. A write in flight is performed as issued or not at
               all, and the core side completes its half of the handshake.
=============  ===============================================================================

Each reset must be held low for at least 120 ns, which covers 6 cycles of ``clk_apb`` and 16 of
``clk_core`` (18 at 150 MHz) and so clears both halves of the handshake. After ``rst_core_n`` rises the bridge sees the
core out of reset within 4 ``clk_apb`` cycles. An access that starts before then may end with
``apb_slverr`` (without effect) or complete normally, and later accesses complete normally. Once
``rst_core_n`` has been low for two rising edges of ``clk_apb``, an access that starts while the core
stays in reset ends with ``apb_slverr`` in its first access cycle, without a wait state.

After ``rst_apb_n`` rises, the bridge leaves reset at the second rising edge of ``clk_apb`` and fills the
synchronizers of the core's acknowledge and liveness in the next two. It looks at ``apb_sel`` first at the
fifth edge, and ``apb_ready`` stays low until then. An access that starts in the first cycle afterwards
therefore waits and completes normally. With the core in reset it ends with ``apb_slverr`` at the sixth
edge, wherever between the first and the fourth edge its setup cycle began. The edges count from the
first one after ``rst_apb_n`` rises. A release that meets an edge within the synchronizer's setup and hold
time may add one edge.

Outline
-------

The outline follows from the measured areas at 58% tile utilization, as :doc:`plan` derives it.

================  =======================================================
item              size
================  =======================================================
instance die      2,749.95 x 1,099.98 um, exactly 2.5:1, long side east-west
tile die          576.00 x 574.56 um (core 560.64 x 559.44 um)
tile channels     20.16 um between neighbouring tiles
================  =======================================================
