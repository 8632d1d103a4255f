"""Test scenarios of the top-level testbench, one per +test=NAME run."""

import cmath
import math
import random

from wfg_model import (
    ABORT, ALL_MACROS, APB_ACCESS_LIMIT, APB_PERIOD_NS, APB_READ, APB_WRITE, ARM, BENCH_RESET_NS, CORE_PERIOD_NS,
    END, EVENT_BITS, HALT, LB_MODEL, LB_RAW, LFSR_CODE, MACROS, MARK_START, MBIST_DONE, MBIST_RUN, MBIST_START,
    NCO_LOAD, NO_CODE, REGISTER_ADDRESS, REGISTERS, RESET_APB, RESET_CORE, SCAN_MODE, SET_TIME, STORED_CODE, STRAP,
    SYNC_CMD, TIME_MASK, Cordic, Descriptor, Fault, ScenarioError, Stim, apb_edge, capture_address, code_address,
    coef_address, cycle_ceil, desc_address, exact_take, pack_iq, steer_address,
)

LATENCY = Cordic(16).latency
MIN_RESET_PS = 120000


def configure(iterations):
    """Scenario gaps that depend on the pipeline follow the CORDIC iteration count."""
    global LATENCY
    LATENCY = Cordic(iterations).latency


def q14(value):
    """Complex value to a Q2.14 coefficient word, rounded and clipped to the format."""
    def part(x):
        return max(-32768, min(32767, round(x * 16384)))
    return pack_iq(part(value.real), part(value.imag))


class Builder:
    def __init__(self, name, summary, strap=0, time0=0, seed=1):
        self.name = name
        self.summary = summary
        self.strap = strap
        self.time0 = time0 & TIME_MASK
        self.rng = random.Random(seed)
        self.stims = [Stim(0, SET_TIME, self.time0, "time"), Stim(0, STRAP, strap, "strap")]
        self.now = 48
        self.apb_hi = 0.0
        self.timeline = []

    # time

    def local(self, cycle):
        return (self.time0 + cycle + 2 * self.strap - 8) & TIME_MASK

    def cycle_of(self, time):
        return (time - self.local(0)) & TIME_MASK

    def note(self, text, cycle=None):
        self.timeline.append((self.now if cycle is None else cycle, text))

    # APB

    def access(self, kind, address, data=0, note="", table=False, extra_ns=0.0, at=None):
        cycle = self.now if at is None else at
        start = apb_edge(max(cycle * CORE_PERIOD_NS, self.apb_hi))
        end = start + APB_ACCESS_LIMIT * APB_PERIOD_NS
        if table:
            end = apb_edge(end + 4 * CORE_PERIOD_NS)
        self.apb_hi = end + extra_ns
        stim = Stim(cycle, kind, addr=address, data=data & 0xFFFFFFFF, note=note)
        self.stims.append(stim)
        return stim

    def write(self, address, data, note="", **options):
        return self.access(APB_WRITE, address, data, note, table=address >= 0x1000, **options)

    def read(self, address, note="", **options):
        return self.access(APB_READ, address, 0, note, table=address >= 0x1000, **options)

    def reg(self, name, value, note=""):
        return self.write(REGISTER_ADDRESS[name], value, note or name)

    def read_reg(self, name, note=""):
        return self.read(REGISTER_ADDRESS[name], note or name)

    def settle(self, margin=2):
        self.now = max(self.now, cycle_ceil(self.apb_hi) + margin)
        return self.now

    def wait(self, cycles):
        self.now += cycles
        return self.now

    def at(self, cycle):
        self.now = max(self.now, cycle)
        return self.now

    # tables

    def descriptor(self, entry, desc):
        word = desc.pack()
        self.write(desc_address(entry), word & 0xFFFFFFFF, "descriptor %d low" % entry)
        self.write(desc_address(entry, True), word >> 32, "descriptor %d high" % entry)

    def descriptors(self, descs):
        for entry, desc in enumerate(descs):
            self.descriptor(entry, desc)

    def codes(self, first, words):
        for offset, word in enumerate(words):
            self.write(code_address(first + offset), word, "code word %d" % (first + offset))

    def steering(self, beam, phases):
        for element, phase in enumerate(phases):
            self.write(steer_address(beam, element), phase, "steering %d/%d" % (beam, element))

    def coefficients(self, channel, words):
        for element, word in enumerate(words):
            self.write(coef_address(channel, element), word, "coefficient %d/%d" % (channel, element))

    def random_steering(self):
        return [self.rng.randrange(1 << 16) for _ in range(64)]

    def random_coefficients(self, low=0.5, high=0.98):
        words = []
        for _ in range(64):
            value = cmath.rect(self.rng.uniform(low, high), self.rng.uniform(-math.pi, math.pi))
            words.append(q14(value))
        return words

    # sync bus and testbench

    def command(self, command, act_cycle, note=""):
        """Send a command so that it acts in testbench cycle act_cycle."""
        cycle = act_cycle - 8 + 2 * self.strap
        self.stims.append(Stim(cycle, SYNC_CMD, command, note))
        self.note("%s acts at local time %d" % (note or command, self.local(act_cycle)), act_cycle)
        return self.local(act_cycle)

    def arm(self, lead=None, note="ARM", start=None):
        """Write START_TIME and send ARM with the given lead (or for a given start); returns the start time."""
        self.settle(4)
        low = self.reg("START_TIME_LO", 0)
        high = self.reg("START_TIME_HI", 0)
        act = self.settle(4) + 8
        if start is None:
            start = self.local(act) + lead
        start &= TIME_MASK
        low.data, high.data = start & 0xFFFFFFFF, start >> 32
        self.command(ARM, act, "%s, lead %d" % (note, (start - self.local(act)) & TIME_MASK))
        self.now = act
        return start

    def set_time0(self, time0):
        """Move the run's time; only before anything has used the local time."""
        self.time0 = time0 & TIME_MASK
        self.stims[0].payload = self.time0

    def jump(self, act_cycle, time):
        """Let the master jump the bus time so that the instance decodes local time `time` in act_cycle.

        The builder's own local time follows the jump, so it holds for act_cycle and later only.
        """
        cycle = act_cycle - 8 + 2 * self.strap
        self.stims.append(Stim(cycle, SET_TIME, time & TIME_MASK, "time jump"))
        self.note("local time jumps from %d to %d" % (self.local(act_cycle), time & TIME_MASK), act_cycle)
        self.time0 = (time - act_cycle - 2 * self.strap + 8) & TIME_MASK
        return time & TIME_MASK

    def mark(self, start):
        self.stims.append(Stim(self.now, MARK_START, start & TIME_MASK, "pulse start"))

    def loopback(self, element, delay, gain, enable=True, at=None):
        g = q14(gain) if enable else 0
        payload = element | delay << 6 | (g & 0xFFFF) << 18 | (g >> 16) << 34 | int(enable) << 50
        self.stims.append(Stim(self.now if at is None else at, LB_MODEL, payload, "loopback model"))

    def raw_loopback(self, cycle, i, q):
        """One loopback sample of our own, with lb_valid high; the loopback model must be off."""
        self.stims.append(Stim(cycle, LB_RAW, (i & 0xFFFF) | (q & 0xFFFF) << 16 | 1 << 32, "loopback sample"))

    def reset(self, domain, cycle, offset_ps, length_ps=MIN_RESET_PS):
        kind = RESET_CORE if domain == "core" else RESET_APB
        self.stims.append(Stim(cycle, kind, length_ps | offset_ps << 32, "%s reset" % domain))
        release = cycle * CORE_PERIOD_NS + (offset_ps + length_ps) / 1000.0
        # an access in flight can end only after the bridge is out of reset again
        self.apb_hi = max(self.apb_hi, release + 20 * APB_PERIOD_NS)
        self.note("%s reset for %d ps" % (domain, length_ps), cycle)
        return release

    def end(self, margin=64):
        self.settle(margin)
        self.stims.append(Stim(self.now, END, 0, "end"))
        return self.now


def first_cycle_after(release_ns):
    return int(math.ceil(release_ns / CORE_PERIOD_NS))


def frequency(megahertz):
    return round(megahertz * 1e6 / 137.5e6 * (1 << 32)) & 0xFFFFFFFF


# workload

def workload():
    b = Builder("workload", "Sustained pulse train over all code kinds, channels and three beams, "
                "with one learned pulse against the loopback model.", strap=0,
                time0=0x0000_1B2C_3D4E_0000, seed=11)
    element, delay, gain = 37, 120, cmath.rect(0.9, math.radians(-20))

    b.reg("ENV_STEP", 3000)
    for channel, mhz in enumerate((2.5, -1.75, 6.1, 0.37)):
        b.reg("FREQ%d" % channel, frequency(mhz))
    b.reg("LFSR_SEED", 0x1D872B41)
    b.reg("LEARN_CTRL", element | 21 << 8)
    b.reg("LB_DELAY", delay)
    b.codes(0, [b.rng.randrange(1 << 32) for _ in range(8)])

    learned_length = 16 * 32
    descs = [
        Descriptor(interval=480, bauds=13, baud_len=32, code_kind=STORED_CODE, code_addr=0, channel=0, beam=0),
        Descriptor(interval=450, bauds=25, baud_len=16, code_kind=LFSR_CODE, channel=1, beam=1),
        Descriptor(interval=420, bauds=1, baud_len=350, code_kind=NO_CODE, channel=2, beam=2),
        Descriptor(interval=480, bauds=72, baud_len=6, code_kind=STORED_CODE, code_addr=1, channel=3, beam=0),
        Descriptor(interval=learned_length + delay + LATENCY + 13 + 40, bauds=16, baud_len=32,
                   code_kind=STORED_CODE, code_addr=4, channel=0, beam=1, learn=True),
        Descriptor(interval=460, bauds=40, baud_len=10, code_kind=LFSR_CODE, channel=0, beam=2),
        Descriptor(interval=200, bauds=0, baud_len=64, channel=1, beam=0),
        Descriptor(interval=440, bauds=5, baud_len=80, code_kind=3, channel=1, beam=0, last=True),
    ]
    b.descriptors(descs)
    for beam in range(3):
        b.steering(beam, b.random_steering())
    for channel in range(4):
        words = b.random_coefficients()
        if channel == 0:
            words[element] = q14(1.0)
        b.coefficients(channel, words)

    b.settle(8)
    b.loopback(element, delay, gain)
    start = b.arm(64)
    b.note("sequence armed for %d" % start)
    time = start
    starts = []
    for number in range(len(descs) + 1):
        desc = descs[number % len(descs)]
        if desc.bauds:
            starts.append(time)
        time = (time + desc.period) & TIME_MASK
    for pulse_start in starts:
        b.mark(pulse_start)

    # status while pulse 2 runs
    b.at(b.cycle_of(starts[2]) + 60)
    b.read_reg("STATUS", "running, pulse in progress")
    b.read_reg("DESC_INDEX", "entry 2")

    # HALT inside pulse 8 (entry 0 again), which completes it
    last_start = starts[-1]
    b.at(b.cycle_of(last_start) + 100)
    b.command(HALT, b.cycle_of(last_start) + 100, "HALT in the ninth pulse")
    b.wait(600)
    b.read_reg("EVENTS", "LEARN_DONE expected")
    b.read(coef_address(0, element), "learned coefficient")
    b.read_reg("STATUS", "idle")
    b.end()
    return b


# straps

def strap(position):
    b = Builder("strap%d" % position, "Sync commands a few cycles before start times and NCO loads at odd "
                "times under strap %d." % position, strap=position,
                time0=0x0000_7000_0000_1000 * position + 0x35, seed=20 + position)
    channel, beam = position, 4 + position
    b.reg("ENV_STEP", 2500 + 1000 * position)
    b.reg("FREQ%d" % channel, frequency(1.5 + position))
    b.reg("LFSR_SEED", b.rng.randrange(1 << 32))
    b.codes(10, [b.rng.randrange(1 << 32) for _ in range(2)])
    length = 192
    descs = [
        Descriptor(interval=256, bauds=8, baud_len=24, code_kind=STORED_CODE, code_addr=10, channel=channel, beam=beam),
        Descriptor(interval=240, bauds=12, baud_len=16, code_kind=LFSR_CODE, channel=channel, beam=beam),
        Descriptor(interval=150, bauds=6, baud_len=32, code_kind=NO_CODE, channel=channel, beam=beam),
        Descriptor(interval=250, bauds=2, baud_len=96, code_kind=STORED_CODE, code_addr=11, channel=channel,
                   beam=beam, last=True),
    ]
    assert descs[0].length == length
    b.descriptors(descs)
    b.steering(beam, b.random_steering())
    b.coefficients(channel, b.random_coefficients())
    few = 2 + position

    # least lead, then HALT a few cycles before the start of pulse 2 (in the gap)
    start = b.arm(32, "ARM at the least lead")
    b.wait(20)
    s2 = start + descs[0].period + descs[1].period
    b.reg("FREQ%d" % channel, frequency(-2.25 - position), "shadow only until NCO_LOAD")
    odd = b.cycle_of(start + descs[0].period + 77 + 2 * position)
    b.at(odd - 12)
    b.command(NCO_LOAD, odd, "NCO_LOAD at an odd time inside pulse 1")
    b.command(9 + position, odd + 20, "reserved command, ignored")
    b.command(0, odd + 21, "NOP")
    b.at(b.cycle_of(s2) - few - 10)
    b.command(HALT, b.cycle_of(s2) - few, "HALT %d cycles before a start" % few)
    b.wait(80)

    # lead one short of the least: ARM_LATE, nothing armed
    b.arm(31, "ARM one cycle late")
    b.wait(60)
    b.read_reg("EVENTS", "ARM_LATE")
    b.reg("EVENTS", 0x1F, "clear")
    b.read_reg("STATUS", "idle")

    # HALT a few cycles before the first start
    start = b.arm(48 + 16 * position)
    b.at(b.cycle_of(start) - few - 10)
    b.command(HALT, b.cycle_of(start) - few, "HALT before the first start")
    b.wait(40)
    b.read_reg("STATUS", "idle")
    b.settle(60)

    # ABORT a few cycles before a start in the gap, then NCO_LOAD in a gap
    start = b.arm(40)
    s1 = start + descs[0].period
    gap = b.cycle_of(start) + length + 30 + position
    b.at(gap - 12)
    b.command(NCO_LOAD, gap, "NCO_LOAD in a gap")
    b.at(b.cycle_of(s1 + descs[1].period) - few - 10)
    b.command(ABORT, b.cycle_of(s1 + descs[1].period) - few, "ABORT before a start")
    b.wait(60)

    # ABORT inside a pulse, a few cycles before the next start (pulse 2 is cut by it)
    start = b.arm(36 + position)
    s3 = start + descs[0].period + descs[1].period + descs[2].period
    b.at(b.cycle_of(s3) - few - 10)
    b.command(ABORT, b.cycle_of(s3) - few, "ABORT inside pulse 2, before a start")
    b.wait(60)

    # HALT inside pulse 2, which the next start cuts: it stops at that start
    start = b.arm(50)
    s3 = start + descs[0].period + descs[1].period + descs[2].period
    b.at(b.cycle_of(s3) - few - 40)
    b.command(HALT, b.cycle_of(s3) - few - 30, "HALT inside pulse 2, which the next start cuts")
    b.wait(80)

    # HALT inside a pulse, which completes it
    start = b.arm(32 + few)
    b.at(b.cycle_of(start) + 50)
    b.command(HALT, b.cycle_of(start) + 60 + position, "HALT inside pulse 0")
    b.wait(300)
    b.read_reg("STATUS", "idle")
    b.read_reg("EVENTS", "nothing new")
    b.end()
    return b


# resets

def reset_core():
    b = Builder("reset_core", "Core resets of the least length in mid-pulse and in a learned pulse with its "
                "update pending, re-programming, an access in the first cycle after the reset, ARM again and "
                "learning on two channels.", strap=1, time0=0x0000_0456_7890_ABCD, seed=31)
    channel, beam = 1, 3
    b.reg("ENV_STEP", 1800)
    b.reg("ENV_LEVEL", 18000)
    b.reg("FREQ1", frequency(3.3))
    b.reg("LFSR_SEED", 0xACE1ACE1)
    b.codes(0, [0x0F0F3355, 0x12345678])
    descs = [
        Descriptor(interval=300, bauds=20, baud_len=12, code_kind=LFSR_CODE, channel=channel, beam=beam),
        Descriptor(interval=280, bauds=7, baud_len=32, code_kind=STORED_CODE, code_addr=0, channel=channel,
                   beam=beam, last=True),
    ]
    b.descriptors(descs)
    b.steering(beam, b.random_steering())
    b.coefficients(channel, b.random_coefficients())

    start = b.arm(80)
    cut = b.cycle_of(start) + 2 * 580 + 111
    b.at(cut - 6)
    b.read_reg("LFSR_SEED", "in flight at the core reset")
    release = b.reset("core", cut, 2345)
    b.note("core reset in pulse 4")
    # ARM whose word reaches the instance during the reset: ignored
    b.command(ARM, cut + 9, "ARM during the core reset (ignored)")
    b.at(first_cycle_after(release))
    b.reg("FREQ1", frequency(-4.1), "first cycle after the reset, either outcome")
    b.wait(40)
    for name in ("ENV_LEVEL", "ENV_STEP", "LFSR_SEED", "LB_DELAY", "START_TIME_LO", "FREQ0", "STATUS",
                 "EVENTS", "DESC_INDEX", "TIME_HI", "POSITION", "ID"):
        b.read_reg(name, "after the core reset")
    b.read(coef_address(channel, 5), "table kept")
    b.read(desc_address(1), "table kept")
    b.read(desc_address(1, True), "table kept")

    b.reg("ENV_STEP", 1800)
    b.reg("ENV_LEVEL", 18000)
    b.reg("FREQ1", frequency(3.3))
    b.reg("LFSR_SEED", 0xACE1ACE1)
    start = b.arm(100, "ARM after the core reset")
    b.at(b.cycle_of(start) + 3 * 580 + 50)
    b.command(HALT, b.cycle_of(start) + 3 * 580 + 50, "HALT")
    b.wait(300)
    b.read_reg("STATUS")

    # core reset in a learned pulse on channel 3, after its coefficient capture, with a command
    # in the decoder shortly before; then learning on channels 3 and 0 from the reset state
    element, delay, gain = 45, 64, cmath.rect(0.85, math.radians(15))
    length = 10 * 32
    gap = delay + LATENCY + 13 + 40

    def learn_setup():
        b.reg("ENV_STEP", 2500)
        b.reg("ENV_LEVEL", 15000)
        b.reg("FREQ0", frequency(2.2))
        b.reg("FREQ3", frequency(-1.3))
        b.reg("LEARN_CTRL", element | 20 << 8)
        b.reg("LB_DELAY", delay)

    learn_setup()
    learned = [
        Descriptor(interval=length + gap, bauds=10, baud_len=32, code_kind=STORED_CODE, code_addr=1, channel=3,
                   beam=beam, learn=True),
        Descriptor(interval=length + gap, bauds=10, baud_len=32, channel=0, beam=beam, learn=True, last=True),
    ]
    b.descriptors(learned)
    for set_channel in (0, 3):
        words = b.random_coefficients()
        words[element] = q14(1.0)
        b.coefficients(set_channel, words)
    b.settle(8)
    b.loopback(element, delay, gain)
    start = b.arm(80, "ARM for learning")
    cut = b.cycle_of(start) + 2 * (length + gap) + 230
    b.at(cut - 40)
    b.command(NCO_LOAD, cut - 3, "NCO_LOAD just before the core reset")
    release = b.reset("core", cut, 4100)
    b.note("core reset in the learned pulse 2, update pending")
    b.at(first_cycle_after(release) + 60)
    b.read_reg("EVENTS", "nothing after the core reset")
    b.read(coef_address(3, element), "no update of the reset pulse")
    learn_setup()
    start = b.arm(100, "ARM for learning after the core reset")
    b.at(b.cycle_of(start) + 3 * (length + gap) + 100)
    b.command(HALT, b.now, "HALT in pulse 3")
    b.wait(length + gap + 40)
    b.read_reg("EVENTS", "LEARN_DONE")
    b.read_reg("STATUS", "idle, nothing pending")
    b.read(coef_address(3, element), "learned on channel 3")
    b.read(coef_address(0, element), "learned on channel 0")
    b.end()
    return b


def reset_apb():
    b = Builder("reset_apb", "APB resets of the least length during register and table writes while pulses "
                "run, during table accesses that wait for a long pulse and inside a held core reset, each followed by "
                "an access from its first cycle after, timed to the clk_apb edge where the core is in reset. An ARM "
                "also stops a long pulse halfway through.",
                strap=2,
                time0=0x0000_0100_0000_0000, seed=41)
    channel, beam = 2, 9
    b.reg("ENV_STEP", 4000)
    b.reg("FREQ2", frequency(0.9))
    b.reg("LFSR_SEED", 0x00C0FFEE)
    b.codes(0, [0xA5A5A5A5, 0x3C3C3C3C])
    b.codes(40, [0x0BADF00D])
    descs = [
        Descriptor(interval=400, bauds=10, baud_len=32, code_kind=STORED_CODE, code_addr=0, channel=channel, beam=beam),
        Descriptor(interval=360, bauds=30, baud_len=10, code_kind=LFSR_CODE, channel=channel, beam=beam, last=True),
    ]
    b.descriptors(descs)
    b.steering(beam, b.random_steering())
    b.coefficients(channel, b.random_coefficients())

    start = b.arm(64)
    base = b.cycle_of(start)
    for n, (address, data, offset_ps) in enumerate(((REGISTER_ADDRESS["FREQ0"], 0x13572468, 3100),
                                                    (code_address(40), 0xDEADBEEF, 1700),
                                                    (REGISTER_ADDRESS["LEARN_CTRL"], 0x0A15, 5200))):
        b.at(base + 300 + 760 * n)
        for name in ("LFSR_SEED", "ENV_STEP"):
            b.read_reg(name, "traffic")
        b.settle(0)
        b.write(address, data, "interrupted by an APB reset")
        reset_cycle = b.now + 6 + 4 * n
        release = b.reset("apb", reset_cycle, offset_ps)
        b.at(first_cycle_after(release))
        b.read_reg("FREQ2", "first cycle after the APB reset")
        b.read(address, "interrupted write, either value")
        b.write(address, data ^ 0xFFFF, "rewrite")
        b.read(address, "rewritten")
    b.at(base + 2400)
    b.command(HALT, base + 2400, "HALT")
    b.wait(400)
    b.read_reg("STATUS")

    # APB resets while a table access waits for a long pulse, then accesses right after each
    # The accesses after each reset take a fixed time in clk_apb cycles. The pulse repeats only
    # after they end, so the HALT finds the sequence between pulses at either core clock grade.
    # Each access is cut twice, once behind a pulse of 1,000 cycles and once behind one of 1,001, so
    # that the access after the reset meets the end of the wait an even and an odd number of core
    # cycles after it reaches the core. At 150 MHz a clk_apb period is within 100 ppm of three core
    # cycles, so the phase between the two clocks hardly moves from one round to the next.
    long_pulse = Descriptor(interval=2000, bauds=10, baud_len=100, channel=channel, beam=beam, last=True)
    odd_pulse = Descriptor(interval=2000, bauds=7, baud_len=143, channel=channel, beam=beam, last=True)
    cuts = ((steer_address(beam, 3), 2600), (coef_address(channel, 40), 11900), (steer_address(beam, 60), 6100))
    for n, (address, offset_ps) in enumerate(cuts):
        for pulse in (long_pulse, odd_pulse):
            b.descriptor(0, pulse)
            start = b.arm(64, "ARM for a table wait")
            b.at(b.cycle_of(start) + 150 + 40 * n)
            if n == 1:
                b.write(address, 0x1234ABCD, "waits for the pulse, cut by an APB reset", extra_ns=900 * CORE_PERIOD_NS)
            else:
                b.read(address, "waits for the pulse, cut by an APB reset", extra_ns=900 * CORE_PERIOD_NS)
            release = b.reset("apb", b.now + 12 + 5 * n, offset_ps)
            b.at(first_cycle_after(release))
            b.read_reg("ID", "first access after the APB reset, behind the abandoned table access")
            b.reg("FREQ1", 0x5A5A0000 + n, "register write after the APB reset")
            b.read_reg("FREQ1", "register write after the APB reset")
            b.read(code_address(40), "table read after the APB reset")
            if n == 1:
                b.write(address, q14(0.75 + 0.25j), "rewrite of the cut write")
            b.read(address, "table word after the APB reset")
            b.settle(8)
            b.at(b.cycle_of(start) + pulse.length + 60)
            b.command(HALT, b.now, "HALT after the long pulse")
            b.wait(40)

    # ARM halfway through a long pulse, which stops it and arms the next sequence
    # This ARM is sent a fixed number of core cycles after the pulse starts, so it lands at the same
    # offset in the pulse at either core clock grade. Its START_TIME is written once the pulse runs,
    # well clear of both ARMs.
    b.descriptor(0, long_pulse)
    start = b.arm(64, "ARM before an ARM in mid-pulse")
    over = b.cycle_of(start) + long_pulse.length // 2
    restart = b.local(over) + 64
    b.at(b.cycle_of(start))
    b.reg("START_TIME_LO", restart & 0xFFFFFFFF, "start time for the ARM in mid-pulse")
    b.reg("START_TIME_HI", restart >> 32, "start time for the ARM in mid-pulse")
    b.settle(4)
    b.at(over - 12)
    b.command(ARM, over, "ARM in mid-pulse, lead 64")
    b.at(b.cycle_of(restart) + long_pulse.length + 60)
    b.command(HALT, b.now, "HALT after the pulse of the new sequence")
    b.wait(40)

    apb_resets_in_core_reset(b)
    b.settle(8)
    b.read_reg("ID", "both resets over")
    b.reg("FREQ1", 0x0BEEF001, "both resets over")
    b.read_reg("FREQ1", "both resets over")
    b.end()
    return b


def apb_resets_in_core_reset(b):
    """Five APB resets inside one held core reset, with an access after each; returns the accesses.

    Each access starts 1 to 5 clk_apb edges after the release. The bridge takes none before the
    fifth edge, and with the core in reset it ends each with apb_slverr at the next edge.
    """
    b.settle(8)
    hold = b.now
    b.reset("core", hold, 1000, 3000000)
    b.note("core held in reset through five APB resets")
    edge = apb_edge(hold * CORE_PERIOD_NS + 100.0)
    reads = []
    for lead in range(1, 6):
        assert_ns = edge - 10.0 - MIN_RESET_PS / 1000.0
        cycle = int(assert_ns // CORE_PERIOD_NS)
        b.at(cycle)
        b.reset("apb", cycle, round((assert_ns - cycle * CORE_PERIOD_NS) * 1000))
        start_edge = edge + (lead - 1) * APB_PERIOD_NS
        b.at(cycle_ceil(start_edge - APB_PERIOD_NS + 0.5))
        reads.append(b.read_reg("ID", "starts at clk_apb edge %d after the APB reset, core in reset" % lead))
        edge = apb_edge(start_edge + 400.0)
    return reads


def reset_cdc():
    b = Builder("reset_cdc", "Resets of each domain, alone and together, swept through one APB transfer from a "
                "random start state.", strap=3, time0=0x0000_2222_4444_8888, seed=51)
    registers = ["START_TIME_LO", "LFSR_SEED", "ENV_STEP", "LEARN_CTRL", "LB_DELAY", "FREQ0", "FREQ1", "FREQ2", "FREQ3"]
    for name in registers:
        b.reg(name, b.rng.randrange(1 << 32))
    b.codes(0, [b.rng.randrange(1 << 32) for _ in range(8)])
    b.settle(20)

    sweep = 0
    for domains in (("core",), ("apb",), ("core", "apb")):
        for step in range(14):
            kind = ("write_reg", "write_table", "read_reg", "read_table")[step % 4]
            target = (REGISTER_ADDRESS[registers[5 + sweep % 4]] if "reg" in kind else code_address(sweep % 8))
            b.settle(4)
            cycle = b.now
            start_ns = apb_edge(cycle * CORE_PERIOD_NS)
            if kind.startswith("write"):
                b.write(target, b.rng.randrange(1 << 32), "interrupted %s" % kind)
            else:
                b.read(target, "interrupted %s" % kind)
            # sweep the reset through the transfer: setup phase, request, acknowledge, end
            reset_ns = start_ns + 2.0 + 17.0 * step
            reset_cycle = int(reset_ns // CORE_PERIOD_NS)
            offset_ps = int(round((reset_ns - reset_cycle * CORE_PERIOD_NS) * 1000))
            release = 0.0
            for domain in domains:
                release = b.reset(domain, reset_cycle, offset_ps)
            if step % 2:
                b.at(first_cycle_after(release))
                b.read_reg("ID", "first cycle after the reset")
            b.at(first_cycle_after(release) + 48)
            b.settle(2)
            value = b.rng.randrange(1 << 32)
            b.reg("ENV_STEP", value, "works after the reset")
            b.read_reg("ENV_STEP", "works after the reset")
            b.read(target, "interrupted target")
            sweep += 1
    b.read_reg("ID")
    b.read_reg("STATUS")
    b.end()
    return b


# learner

def learn():
    b = Builder("learn", "Learner convergence against a loopback gain of 0.8 at 30 degrees, a too-short gap, an "
                "APB write between capture and update, an update after HALT, updates dropped by ABORT and ARM "
                "inside the window and at U, a learned pulse at each loopback delay modulo 16, and learned pulses "
                "whose element moves through every tile.", strap=1,
                time0=0x0000_0ABC_DEF0_1234, seed=61)
    element, delay, channel, beam = 21, 100, 0, 2
    gain = cmath.rect(0.8, math.radians(30))
    length = 24 * 16
    gap = delay + LATENCY + 13 + 60

    b.reg("ENV_STEP", 2000)
    b.reg("ENV_LEVEL", 12000)
    b.reg("FREQ0", frequency(1.2))
    b.reg("LEARN_CTRL", element | 19 << 8)
    b.reg("LB_DELAY", delay)
    b.codes(0, [0x9AC35E71, 0x00FF00FF])
    learned = dict(bauds=12, baud_len=32, code_kind=STORED_CODE, code_addr=0, channel=channel, beam=beam, learn=True)
    descs = [Descriptor(interval=length + gap, **learned) for _ in range(6)]
    descs.append(Descriptor(interval=length + 60, **learned))
    descs.append(Descriptor(interval=length + gap, bauds=12, baud_len=32, channel=channel, beam=beam))
    descs.append(Descriptor(interval=length + gap + 40, **learned))
    descs.append(Descriptor(interval=length + gap, last=True, **learned))
    b.descriptors(descs)
    b.steering(beam, b.random_steering())
    words = b.random_coefficients()
    words[element] = q14(1.0)
    b.coefficients(channel, words)
    b.settle(8)
    b.loopback(element, delay, gain)
    start = b.arm(64)
    starts = [start]
    for desc in descs:
        starts.append((starts[-1] + desc.period) & TIME_MASK)

    # after the skip (pulse 6) and before pulse 8
    b.at(b.cycle_of(starts[7]) + length + 40)
    b.read_reg("EVENTS", "LEARN_DONE and LEARN_SKIPPED")
    b.reg("EVENTS", 0x1F, "clear")

    # APB write between capture and update of pulse 8
    end8 = b.cycle_of(starts[8]) + length
    b.at(end8 + 24)
    b.write(coef_address(channel, element), q14(1.1 - 0.55j), "between capture and update: cancels it")
    b.at(b.cycle_of(starts[9]) - 60)
    b.read_reg("EVENTS", "LEARN_CANCELLED")
    b.reg("EVENTS", 0x1F, "clear")

    # HALT in pulse 9: the update still comes
    b.at(b.cycle_of(starts[9]) + 200)
    b.command(HALT, b.cycle_of(starts[9]) + 200, "HALT in the last learned pulse")
    b.at(b.cycle_of(starts[9]) + length + gap + 40)
    b.read_reg("STATUS", "idle, nothing pending")
    b.read_reg("EVENTS", "LEARN_DONE after HALT")
    b.read(coef_address(channel, element), "learned coefficient")
    for entry in (0, 1, 2, 12, 23, 24, 25):
        b.read(capture_address(entry), "capture of pulse 9")
    b.reg("EVENTS", 0x1F, "clear")

    # ABORT and ARM at or before U drop the update of pulse 0
    update_after = length + LATENCY + delay + 12
    for when, what in ((length + 40, "ABORT inside the window, after the pulse"),
                       (150, "ABORT inside the learned pulse"),
                       (update_after, "ABORT at U"),
                       (length + 70, "ARM inside the window")):
        start = b.arm(80, "ARM for a dropped update")
        drop = b.cycle_of(start) + when
        if what.startswith("ARM"):
            b.at(b.cycle_of(start) + 100)
            b.command(HALT, b.cycle_of(start) + 100, "HALT in the learned pulse")
            b.at(drop - 80)
            later = (b.local(drop) + 200) & TIME_MASK
            b.reg("START_TIME_LO", later & 0xFFFFFFFF)
            b.reg("START_TIME_HI", later >> 32)
            assert b.settle(4) < drop
            b.command(ARM, drop, what)
            b.at(drop + 20)
            b.command(HALT, drop + 20, "HALT before the first start")
        else:
            b.at(drop - 12)
            b.command(ABORT, drop, what)
        b.at(b.cycle_of(start) + update_after + 60)
        b.read_reg("EVENTS", "LEARN_SKIPPED, no LEARN_DONE")
        b.read(coef_address(channel, element), "coefficient unchanged")
        b.read_reg("STATUS", "idle, nothing pending")
        b.reg("EVENTS", 0x1F, "clear")
        b.settle(40)

    # one short learned pulse for each loopback delay modulo the frame
    short = Descriptor(interval=1000, bauds=8, baud_len=16, channel=channel, beam=beam, learn=True, last=True)
    b.descriptor(0, short)
    for delay in range(16, 32):
        b.reg("LB_DELAY", delay)
        b.settle(4)
        b.loopback(element, delay, gain)
        start = b.arm(64, "ARM with a loopback delay of %d" % delay)
        b.at(b.cycle_of(start) + 40)
        b.command(HALT, b.now, "HALT in the short pulse")
        b.at(b.cycle_of(start) + short.length + LATENCY + delay + 13 + 20)
    b.read_reg("EVENTS", "LEARN_DONE")
    b.read(coef_address(channel, element), "learned at every delay")

    # One sequence of learned pulses whose element moves through every tile and several slots.
    # Each pulse's element is written during the pulse before, and the last pulse is not learned,
    # so it carries every new coefficient.
    followed = (5, 28, 12, 39, 63, 0)
    delay = 45
    length = 12 * 16
    period = length + delay + LATENCY + 13 + 24
    short = dict(bauds=12, baud_len=16, code_kind=STORED_CODE, code_addr=0, channel=channel, beam=beam)
    descs = [Descriptor(interval=period, learn=True, **short) for _ in followed]
    descs.append(Descriptor(interval=period, last=True, **short))
    b.reg("EVENTS", 0x1F, "clear")
    b.descriptors(descs)
    b.reg("LB_DELAY", delay)
    b.reg("LEARN_CTRL", followed[0] | 19 << 8)
    b.settle(4)
    b.loopback(followed[0], delay, gain)
    start = b.arm(64, "ARM for learning across the tiles")
    for number, following in enumerate(followed[1:]):
        pulse_start = b.cycle_of(start) + number * period
        b.at(pulse_start + 100)
        b.reg("LEARN_CTRL", following | 19 << 8, "element of the next learned pulse")
        b.at(pulse_start + length + LATENCY + delay + 14)
        b.loopback(following, delay, gain)
    last_start = b.cycle_of(start) + len(followed) * period
    b.at(last_start + 100)
    b.command(HALT, b.now, "HALT in the pulse after the learned ones")
    b.at(last_start + length + LATENCY + 40)
    b.read_reg("EVENTS", "LEARN_DONE")
    for following in followed:
        b.read(coef_address(channel, following), "learned element %d" % following)
    b.end()
    b.learn_target = 1 / gain
    return b


# local time jumps while an update is pending

def learn_jump():
    b = Builder("learn_jump", "Local time jumps after HALT while a learned update is pending, back in one pulse and "
                "ahead in the next, one and two cycles after the last pair's loopback sample, so that the delay "
                "line is read again while that pair's products are formed.", strap=1,
                time0=0x0000_2718_2818_2845, seed=111)
    channel, beam = 0, 5
    gain = cmath.rect(0.8, math.radians(30))
    # element, loopback delay, cycles from the last pair's loopback sample to the jump, direction
    jumps = ((37, 40, 1, -1), (10, 27, 2, 1))

    b.reg("ENV_STEP", 4000)
    b.reg("ENV_LEVEL", 12000)
    b.reg("FREQ0", frequency(1.2))
    desc = Descriptor(interval=2000, bauds=8, baud_len=16, channel=channel, beam=beam, learn=True, last=True)
    b.descriptor(0, desc)
    b.steering(beam, b.random_steering())
    words = b.random_coefficients()
    for element, _, _, _ in jumps:
        words[element] = q14(1.0)
    b.coefficients(channel, words)

    for element, delay, after, direction in jumps:
        b.reg("LEARN_CTRL", element | 18 << 8)
        b.reg("LB_DELAY", delay)
        b.settle(4)
        b.loopback(element, delay, gain)
        start = b.arm(64, "ARM for a learned pulse of element %d" % element)
        b.at(b.cycle_of(start) + 40)
        b.command(HALT, b.now, "HALT in the learned pulse")

        # The last pair's delay-line read is made in the cycle before its loopback sample. The
        # jump lands on a local time 16 away from that read's, so the element's slot comes round
        # again and the line is read once more, with no loopback sample to pair.
        end = (start + desc.length - 1) & TIME_MASK
        last = (end - ((end - element) & 15)) & TIME_MASK
        loop = b.cycle_of(last + LATENCY + delay)
        read = (last + LATENCY + delay - 1) & TIME_MASK
        b.at(loop + 1)
        b.loopback(element, delay, gain, enable=False)
        b.jump(loop + after, read + 16 * direction)
        update = (start + desc.length + LATENCY + delay + 12) & TIME_MASK
        b.at(b.cycle_of(update) + 40)
        b.read_reg("EVENTS", "LEARN_DONE after the jump")
        b.read_reg("STATUS", "idle, nothing pending")
        b.read(coef_address(channel, element), "learned coefficient")
        b.read_reg("TIME_LO", "after the jump")
        b.read_reg("TIME_HI", "after the jump")
        b.reg("EVENTS", 0x1F, "clear")
    b.end()
    b.learn_target = 1 / gain
    return b


def learn_jump_pair():
    b = Builder("learn_jump_pair", "Local time jumps ahead by one frame after HALT, in the cycle of a loopback "
                "sample inside the window, so that the sample pairs with the element's next reference.", strap=1,
                time0=0x0000_2718_2818_2845, seed=113)
    channel, beam, element, delay = 0, 5, 37, 40
    gain = cmath.rect(0.8, math.radians(30))

    b.reg("ENV_STEP", 4000)
    b.reg("ENV_LEVEL", 12000)
    b.reg("FREQ0", frequency(1.2))
    desc = Descriptor(interval=2000, bauds=8, baud_len=16, channel=channel, beam=beam, learn=True, last=True)
    b.descriptor(0, desc)
    b.steering(beam, b.random_steering())
    words = b.random_coefficients()
    words[element] = q14(1.0)
    b.coefficients(channel, words)
    b.reg("LEARN_CTRL", element | 18 << 8)
    b.reg("LB_DELAY", delay)
    b.settle(4)
    b.loopback(element, delay, gain)
    start = b.arm(64, "ARM for a learned pulse")
    b.at(b.cycle_of(start) + 40)
    b.command(HALT, b.now, "HALT in the learned pulse")

    # the pair two frames before the last, after the sequence has stopped
    end = (start + desc.length - 1) & TIME_MASK
    sample = (end - ((end - element) & 15) - 32) & TIME_MASK
    loop = b.cycle_of(sample + LATENCY + delay)
    b.at(loop)
    b.jump(loop, sample + 16 + LATENCY + delay)
    b.at(loop + 1)
    b.loopback(element, delay, gain, enable=False)
    update = (start + desc.length + LATENCY + delay + 12) & TIME_MASK
    b.at(b.cycle_of(update) + 40)
    b.read_reg("EVENTS", "LEARN_DONE after the jump")
    b.read(coef_address(channel, element), "learned coefficient")
    b.end()
    b.learn_target = 1 / gain
    return b


# local time jumps after HALT with the loopback left on

class JumpPulse:
    """One learned pulse, HALTed inside, then one jump of the local time by `frames` whole frames and
    `cycles` more.

    The jump is placed `offset` cycles after the cycle of the loopback sample of window pair `pair`
    (counted from the end when negative), or after the cycle of U when `pair` is None. `traffic` is
    called right after the jump and `follow` after the pulse's reads, both with the pulse's timing.
    `second` is a further jump (frames, cycles after the first, and optionally cycles more), and
    `lead_in` the length of a pulse without learning that runs right before the learned one, in the
    same sequence.
    """

    def __init__(self, element, delay, length, frames, offset, pair=None, capture=(), traffic=None, follow=None,
                 second=None, lead_in=0, cycles=0):
        self.element = element
        self.delay = delay
        self.length = length
        self.frames = frames
        self.offset = offset
        self.pair = pair
        self.capture = capture
        self.traffic = traffic
        self.follow = follow
        self.second = second
        self.lead_in = lead_in
        self.cycles = cycles


def arm_on_frame(b, lead, note):
    """ARM for the first frame boundary at least `lead` cycles ahead, so the slot is the offset in the frame."""
    b.settle(4)
    low = b.reg("START_TIME_LO", 0)
    high = b.reg("START_TIME_HI", 0)
    act = b.settle(4) + 8
    start = (b.local(act) + lead + 15) & ~15 & TIME_MASK
    low.data, high.data = start & 0xFFFFFFFF, start >> 32
    b.command(ARM, act, "%s, lead %d" % (note, (start - b.local(act)) & TIME_MASK))
    b.now = act
    return start


def series_registers(b):
    """Envelope and carrier of the jump series, written again after a core reset."""
    b.reg("ENV_STEP", 4000)
    b.reg("ENV_LEVEL", 12000)
    b.reg("FREQ0", frequency(1.2))


def learn_jump_series(name, summary, strap, time0, seed, pulses):
    b = Builder(name, summary, strap=strap, time0=time0, seed=seed)
    channel, beam, shift = 0, 5, 18
    gain = cmath.rect(0.8, math.radians(30))

    series_registers(b)
    b.steering(beam, b.random_steering())
    words = b.random_coefficients()
    for pulse in pulses:
        words[pulse.element] = q14(1.0)
    b.coefficients(channel, words)

    shape = element = delay = None
    for number, pulse in enumerate(pulses):
        length = pulse.length
        if (length, pulse.lead_in) != shape:
            shape = (length, pulse.lead_in)
            # a length off the frame is one baud
            bauds, baud_len = (length // 16, 16) if length % 16 == 0 else (1, length)
            learned = Descriptor(interval=2000, bauds=bauds, baud_len=baud_len, channel=channel, beam=beam,
                                 learn=True, last=True)
            if pulse.lead_in:
                b.descriptor(0, Descriptor(interval=pulse.lead_in, bauds=pulse.lead_in // 16, baud_len=16,
                                           channel=channel, beam=beam))
            b.descriptor(1 if pulse.lead_in else 0, learned)
        if pulse.element != element:
            b.reg("LEARN_CTRL", pulse.element | shift << 8)
        if pulse.delay != delay:
            b.reg("LB_DELAY", pulse.delay)
        if (pulse.element, pulse.delay) != (element, delay):
            element, delay = pulse.element, pulse.delay
            b.settle(4)
            b.loopback(element, delay, gain)
        start = arm_on_frame(b, 32, "ARM for learned pulse %d (element %d, X %d)" % (number, element, delay))
        start = (start + pulse.lead_in) & TIME_MASK
        halt = b.cycle_of(start) + max(length // 2, 1)
        stop = b.cycle_of(start + length)
        b.command(HALT, halt, "HALT in learned pulse %d" % number)

        # jump by whole frames, placed against a pair's loopback sample or against U
        first = (start + ((element - start) & 15)) & TIME_MASK
        count = (start + length - first + 15) // 16
        update = (start + length + LATENCY + delay + 12) & TIME_MASK
        last_pair = b.cycle_of(first + 16 * (count - 1) + LATENCY + delay) if count > 0 else None
        if pulse.pair is None:
            anchor = b.cycle_of(update)
            where = "U"
        else:
            index = pulse.pair if pulse.pair >= 0 else count + pulse.pair
            if not 0 <= index < count:
                raise ScenarioError("%s: pulse %d has no pair %d" % (name, number, pulse.pair))
            anchor = b.cycle_of(first + 16 * index + LATENCY + delay)
            where = "pair %d of %d" % (index, count)
        act = anchor + pulse.offset
        nominal = b.cycle_of(update)
        if act <= max(stop, halt):
            raise ScenarioError("%s: pulse %d jumps at cycle %d, before the stop at %d" % (name, number, act, stop))
        b.at(act)
        first_jump = act
        if pulse.cycles:
            step = 16 * pulse.frames + pulse.cycles
            b.note("pulse %d: jump %+d cycles at %+d cycles from %s" % (number, step, pulse.offset, where), act)
        else:
            b.note("pulse %d: jump %+d frames at %+d cycles from %s" % (number, pulse.frames, pulse.offset, where), act)
        b.jump(act, b.local(act) + 16 * pulse.frames + pulse.cycles)
        if pulse.second is not None:
            frames, gap, cycles = (tuple(pulse.second) + (0,))[:3]
            act += gap
            b.at(act)
            if cycles:
                step = 16 * frames + cycles
                b.note("pulse %d: second jump %+d cycles %d cycles after the first" % (number, step, gap), act)
            else:
                b.note("pulse %d: second jump %+d frames %d cycles after the first" % (number, frames, gap), act)
            b.jump(act, b.local(act) + 16 * frames + cycles)
        left = (update - b.local(act)) & TIME_MASK
        skipped = left > TIME_MASK >> 1
        ready = act if skipped else act + left + 8
        # The model leaves STATUS open next to the cycle that U had before the jump, so the read comes later.
        if skipped or pulse.pair is None:
            ready = max(ready, nominal + 24)
        timing = dict(number=number, channel=channel, element=element, delay=delay, length=length, shift=shift,
                      gain=gain, start=start, halt=halt, jump=act, update=update, nominal=nominal,
                      skipped=skipped, update_cycle=None if skipped else act + left, last_pair=last_pair,
                      first_jump=first_jump)
        if pulse.traffic is not None:
            pulse.traffic(b, timing)
        b.at(ready)

        b.read_reg("EVENTS", "events of learned pulse %d" % number)
        b.read_reg("STATUS", "idle after learned pulse %d" % number)
        b.read(coef_address(channel, element), "learned coefficient of pulse %d" % number)
        b.read_reg("TIME_LO", "after the jump")
        b.read_reg("TIME_HI", "after the jump")
        for entry in pulse.capture:
            b.read(capture_address(entry), "capture entry %d of pulse %d" % (entry, number))
        b.reg("EVENTS", 0x1F, "clear")
        if pulse.follow is not None:
            pulse.follow(b, timing)
    b.end()
    b.learn_target = 1 / gain
    return b


def offset_sweep(frames, elements, delay, length, pair, capture=()):
    """One pulse for each offset -8 to 7 from the pair's loopback sample, elements taken in turn."""
    return [JumpPulse(elements[number % len(elements)], delay, length, frames, offset, pair, capture)
            for number, offset in enumerate(range(-8, 8))]


def learn_jump_one():
    elements = [(7 * number + 5) % 64 for number in range(32)]
    pulses = offset_sweep(1, elements[:16], 24, 64, 2) + offset_sweep(-1, elements[16:], 24, 64, 2)
    return learn_jump_series(
        "learn_jump_one", "Local time jumps one frame ahead, then one frame back, after HALT with the loopback left "
        "on, at every cycle offset from -8 to 7 around the loopback sample of the third of four pairs.",
        strap=1, time0=0x0000_3141_5926_5358, seed=121, pulses=pulses)


def learn_jump_ahead3():
    elements = [(11 * number + 3) % 64 for number in range(16)]
    return learn_jump_series(
        "learn_jump_ahead3", "Local time jumps three frames ahead after HALT with the loopback left on, at every "
        "cycle offset from -8 to 7 around the loopback sample of the third of six pairs.",
        strap=2, time0=0x0000_2718_2818_2845, seed=122, pulses=offset_sweep(3, elements, 56, 96, 2))


def learn_jump_back3():
    elements = [(13 * number + 6) % 64 for number in range(16)]
    return learn_jump_series(
        "learn_jump_back3", "Local time jumps three frames back after HALT with the loopback left on, at every "
        "cycle offset from -8 to 7 around the loopback sample of the fifth of six pairs, so that it and the "
        "sample after it pair again with references that have paired before.",
        strap=3, time0=0x0000_1618_0339_8874, seed=123, pulses=offset_sweep(-3, elements, 56, 96, 4))


def learn_jump_ahead5():
    elements = [(19 * number + 1) % 64 for number in range(16)]
    return learn_jump_series(
        "learn_jump_ahead5", "Local time jumps five frames ahead after HALT with the loopback left on, at every "
        "cycle offset from -8 to 7 around the loopback sample of the second of seven pairs.",
        strap=0, time0=0x0000_1414_2135_6237, seed=124, pulses=offset_sweep(5, elements, 88, 112, 1))


def learn_jump_back5():
    elements = [(21 * number + 8) % 64 for number in range(16)]
    return learn_jump_series(
        "learn_jump_back5", "Local time jumps five frames back after HALT with the loopback left on, at every "
        "cycle offset from -8 to 7 around the loopback sample of the sixth of seven pairs, so that it and the "
        "sample after it pair again with the first two references, and the capture table is read after each "
        "update.",
        strap=1, time0=0x0000_1732_0508_0756, seed=125,
        pulses=offset_sweep(-5, elements, 88, 112, 5, capture=(0, 3, 6)))


def learn_jump_first():
    pulses = []
    # windows of two pairs at the least delay, elements in slots 0 and 1, then 14 and 15
    for elements in ((0, 16, 32, 48, 1, 17), (15, 31, 47, 63, 14, 30)):
        for number, offset in enumerate((-1, 0, 1, -1, 0, 1)):
            pulses.append(JumpPulse(elements[number], 16, 32, 1 if number < 3 else -1, offset, 0))

    # windows of one pair
    pulses += [JumpPulse(33, 16, 16, 1, 0, 0), JumpPulse(49, 16, 16, -1, 0, 0),
               JumpPulse(46, 16, 16, -1, -8, 0), JumpPulse(62, 16, 16, 1, -8, 0)]

    # long delay, elements in slots 2 and 13
    for elements in ((2, 18, 34, 50), (13, 29, 45, 61)):
        for number, (frames, offset) in enumerate(((1, -8), (1, 0), (-1, -8), (-1, 0))):
            pulses.append(JumpPulse(elements[number], 300, 32, frames, offset, 0))
    return learn_jump_series(
        "learn_jump_first", "Local time jumps one frame ahead or back after HALT with the loopback left on, around "
        "the loopback sample of the first pair of windows of one and two pairs, at loopback delays of 16 and 300 "
        "cycles, for elements early and late in the frame.",
        strap=2, time0=0x0000_0577_2156_6490, seed=126, pulses=pulses)


def learn_jump_last():
    pulses = []
    # last pair of the window
    ahead, back = (2, 17, 35, 48, 4, 19, 33), (13, 29, 45, 61, 14, 30, 46)
    for number, offset in enumerate((-8, -2, -1, 0, 1, 2, 7)):
        pulses.append(JumpPulse(ahead[number], 40, 64, 1, offset, -1))
        pulses.append(JumpPulse(back[number], 40, 64, -1, offset, -1))
    pulses.append(JumpPulse(62, 40, 64, -3, 0, -1))

    # against U
    pulses += [JumpPulse(element, 40, 64, -1, offset) for element, offset in ((9, -2), (25, -1), (41, 0))]
    pulses += [JumpPulse(element, 40, 64, -3, offset) for element, offset in ((57, -1), (10, 0))]
    pulses += [JumpPulse(element, 40, 64, 1, offset) for element, offset in ((26, -17), (42, -16))]

    # A jump ahead past U leaves the update undone, so a normal pulse follows each.
    pulses += [JumpPulse(58, 40, 64, 1, -1), JumpPulse(11, 40, 64, -1, 0, -1),
               JumpPulse(27, 40, 64, 3, 0), JumpPulse(47, 40, 64, 1, 0, -1),
               JumpPulse(59, 40, 64, -1, 1, -1)]
    return learn_jump_series(
        "learn_jump_last", "Local time jumps after HALT with the loopback left on, around the loopback sample of the "
        "last pair of the window, and just before or in the cycle of U, including jumps ahead past U, after which "
        "no update is written.",
        strap=3, time0=0x0000_0693_1471_8055, seed=127, pulses=pulses)


def learn_jump_reread():
    pulses = []
    # middle of the window: third of four pairs, two frames back, slots 5 to 12
    elements = (5, 22, 39, 56, 9, 26, 43, 60)
    for number, offset in enumerate(range(-8, 8, 2)):
        pulses.append(JumpPulse(elements[number], 16, 64, -2, offset, 2))

    # middle of the window: third of five pairs, three frames back, slots 13 to 15
    elements = (13, 30, 47, 61, 14, 31, 45, 62)
    for number, offset in enumerate(range(-7, 8, 2)):
        pulses.append(JumpPulse(elements[number], 24, 80, -3, offset, 2))

    # last pair of eight, four frames back, then the second to last of seven, three frames back
    for element, offset in zip((2, 19, 36, 53, 0), (-8, -4, -1, 2, 6)):
        pulses.append(JumpPulse(element, 17, 128, -4, offset, -1))
    for element, offset in zip((11, 28, 41, 58, 4), (-6, -2, 0, 4, 7)):
        pulses.append(JumpPulse(element, 20, 112, -3, offset, -2))
    return learn_jump_series(
        "learn_jump_reread", "Local time jumps two, three and four frames back after HALT with the loopback left on "
        "and loopback delays of 16 to 24 cycles, at offsets from -8 to 7 around the loopback sample of a pair in "
        "the middle of the window and of its last two pairs, so that the time passes again through the cycles "
        "in which the window's references were sent before their loopback samples come round again.",
        strap=2, time0=0x0000_2236_0679_7749, seed=128, pulses=pulses)


def early_jump(element, delay, length, frames, after):
    """Jump placed `after` cycles after the stop, counted from the loopback sample of the first pair."""
    return JumpPulse(element, delay, length, frames, length + after - (element & 15) - LATENCY - delay, 0)


def learn_jump_early():
    pulses = []
    # one pulse for each cycle 1 to 20 after the stop, elements of one slot in every tile
    for after in range(1, 21):
        pulses.append(early_jump(13 + 16 * (after % 4), 18, 32, (1, -1)[after % 2], after))
    for after in range(1, 21):
        pulses.append(early_jump(9 + 16 * (after % 4), 16, 48, (-2, 2, -1, 1)[after % 4], after))

    # windows of one pair
    pulses += [early_jump(38, 20, 16, -1, 6), early_jump(62, 20, 16, 2, 19)]
    return learn_jump_series(
        "learn_jump_early", "Local time jumps one and two frames ahead and back after HALT with the loopback left "
        "on, in each of the 20 cycles after the sequence stops, while the element's last references are still "
        "on their way to the delay line, for windows of one to three pairs and elements late in the frame.",
        strap=1, time0=0x0000_1123_5813_2134, seed=129, pulses=pulses)


# resets, two jumps, short pulses and loopback samples outside the window

def reset_near(domain, anchor, offset, offset_ps):
    """Traffic: a reset of one domain `offset` cycles from the jump, or from U after it.

    A register read is in flight when the reset comes, and another starts in the first cycle after
    the release. A core reset drops the update and clears the registers, so they are written again
    for the next pulse once the bridge sees the core out of reset.
    """
    def traffic(b, pulse):
        base = pulse["jump"] if anchor == "jump" else pulse["update_cycle"]
        cycle = base + offset
        b.read(REGISTER_ADDRESS["LFSR_SEED"], "in flight at the %s reset" % domain, at=cycle - 5)
        release = b.reset(domain, cycle, offset_ps)
        b.note("pulse %d: %s reset %+d cycles from the %s" % (pulse["number"], domain, offset, anchor), cycle)
        b.at(first_cycle_after(release))
        # Twelve clk_apb cycles are allowed, because the bridge may add four to each access that starts
        # within six cycles of an APB reset's release, and three accesses fit in that time.
        b.read(REGISTER_ADDRESS["STATUS"], "first cycle after the %s reset" % domain, extra_ns=12 * APB_PERIOD_NS)
        if domain == "core":
            b.settle(4)
            b.at(first_cycle_after(release) + 48)
            series_registers(b)
            b.reg("LEARN_CTRL", pulse["element"] | pulse["shift"] << 8)
            b.reg("LB_DELAY", pulse["delay"])
    return traffic


def learn_jump_reset():
    # element, X, frames, offset, pair, and the reset: domain, anchor, cycles from the anchor, offset in ps
    # After each core reset a learned pulse with a jump the other way shows that the learner works as before.
    plan = ((6, 40, 1, 0, 1, ("core", "jump", -3, 2300)),
            (9, 40, -1, 0, -1, None),
            (23, 40, -1, 1, -1, ("core", "jump", 0, 4100)),
            (26, 40, 1, 0, 1, None),
            (40, 40, 1, -2, 2, ("core", "jump", 1, 600)),
            (43, 40, -1, 2, -1, None),
            (57, 40, -3, 3, -1, ("core", "jump", 4, 6500)),
            (60, 40, 2, 0, 1, None),
            (12, 40, -1, 0, 2, ("core", "jump", -17, 3700)),
            (15, 40, 1, -3, 1, None),
            (29, 40, 1, 0, 2, ("core", "update", -8, 1500)),
            (32, 40, -1, 0, -1, None),
            (46, 40, -1, -12, None, ("core", "update", -6, 5200)),
            (49, 40, 1, 0, 2, None),
            (63, 16, 1, 1, 0, ("core", "jump", 2, 2900)),
            (0, 16, -1, 1, 0, None),
            (2, 40, 1, 0, 2, ("apb", "jump", -3, 3100)),
            (19, 40, -1, 1, -1, ("apb", "jump", 0, 1700)),
            (36, 40, 2, 0, 1, ("apb", "jump", 2, 5200)),
            (53, 40, -1, -20, None, ("apb", "update", -10, 2600)),
            (33, 16, -1, 2, 0, ("apb", "update", -3, 6100)))
    pulses = [JumpPulse(element, delay, 64 if delay == 40 else 32, frames, offset, pair,
                        traffic=None if reset is None else reset_near(*reset))
              for element, delay, frames, offset, pair, reset in plan]
    return learn_jump_series(
        "learn_jump_reset", "A core or APB reset of the least length a few cycles before, in or after the cycle of "
        "a jump by whole frames after HALT, or in the wait between the window and U after the jump, with a read in "
        "flight and a read in the first cycle after the release, and after each core reset a learned pulse with "
        "a jump the other way.",
        strap=2, time0=0x0000_0301_0204_0507, seed=132, pulses=pulses)


def learn_jump_twice():
    # element, X, length, frames, offset, pair, second jump (frames, cycles after the first)
    plan = ((5, 40, 64, 1, 0, 1, (-1, 1)),
            (22, 40, 64, 1, -3, 2, (-1, 5)),
            (39, 40, 64, 1, 2, 1, (-1, 16)),
            (56, 40, 64, -1, 0, 2, (1, 2)),
            (11, 40, 64, -1, -5, -1, (1, 9)),
            (28, 40, 64, -1, 1, 1, (1, 20)),
            (45, 40, 64, 1, 0, 1, (1, 3)),
            (62, 40, 64, 1, -1, 1, (1, 11)),
            (3, 40, 64, -1, 2, 2, (-2, 4)),
            (20, 40, 64, -2, 0, -1, (-1, 17)),
            (37, 40, 64, 2, -2, 1, (-3, 7)),
            (54, 40, 64, -1, -6, None, (1, 3)),
            (14, 40, 64, 1, -40, None, (-1, 10)),
            (31, 40, 64, -2, -3, None, (-1, 20)),
            (48, 40, 64, 1, -37, None, (1, 1)),
            (1, 40, 64, -1, -10, None, (1, 7)),
            (17, 40, 64, 1, 2, -1, (-1, 5)),
            (34, 16, 32, 1, 0, 0, (-1, 4)),
            (51, 16, 32, -1, 1, 0, (1, 11)),
            (7, 16, 32, -1, -2, 1, (-1, 6)))
    pulses = [JumpPulse(element, delay, length, frames, offset, pair, second=second)
              for element, delay, length, frames, offset, pair, second in plan]
    return learn_jump_series(
        "learn_jump_twice", "Two jumps by whole frames after HALT, 1 to 20 cycles apart, ahead then back, back then "
        "ahead, twice ahead and twice back, the first placed around a pair's loopback sample or before U, at "
        "loopback delays of 40 and 16 cycles.",
        strap=3, time0=0x0000_0223_6067_9774, seed=133, pulses=pulses)


def learn_jump_short():
    # element, length, frames, offset, pair
    plan = ((9, 5, -1, -8, None),
            (25, 5, 1, -30, None),
            (1, 1, -2, -5, None),
            (47, 15, 1, -20, None),
            (63, 15, -1, -3, None),
            (18, 5, 1, -5, 0),
            (34, 5, -1, 0, 0),
            (50, 5, -1, 3, 0),
            (0, 1, -1, -1, 0),
            (16, 1, -2, 1, 0),
            (46, 15, -1, 2, 0),
            (26, 24, 1, -24, None),
            (3, 20, 1, -3, 0),
            (19, 20, -1, -1, 0),
            (35, 20, 1, -7, 1),
            (51, 20, -1, 2, 1),
            (32, 17, 1, 0, 0),
            (48, 17, -1, 1, 1),
            (14, 31, 1, -7, 1),
            (30, 31, -1, -3, None))
    pulses = [JumpPulse(element, 40, length, frames, offset, pair)
              for element, length, frames, offset, pair in plan]
    return learn_jump_series(
        "learn_jump_short", "Learned pulses of 1 to 31 cycles with a jump by one or two frames after HALT: pulses "
        "that hold no sample of the element (LEARN_DONE without a write) and pulses that hold one or two, with "
        "the jump around their pairs' loopback samples or before U.",
        strap=1, time0=0x0000_0466_9201_6091, seed=134, pulses=pulses)


def outside_window(until):
    """Traffic: the loopback model off after the window's last pair, then our own loopback samples.

    They keep lb_valid high in every cycle up to `until` cycles after U, through the jump.
    """
    def traffic(b, pulse):
        off = pulse["last_pair"] + 1
        update = pulse["update_cycle"] if pulse["update_cycle"] is not None else pulse["nominal"]
        b.loopback(pulse["element"], pulse["delay"], pulse["gain"], enable=False, at=off)
        for cycle in range(off + 1, update + until + 1):
            b.raw_loopback(cycle, b.rng.randrange(-12000, 12000), b.rng.randrange(-12000, 12000))
        b.note("pulse %d: own loopback samples in cycles %d to %d" % (pulse["number"], off + 1, update + until), off)
        b.at(update + until + 1)
    return traffic


def loopback_again(b, pulse):
    """Follow: the loopback model on again for the next pulse, which may learn the same element."""
    b.settle(4)
    b.loopback(pulse["element"], pulse["delay"], pulse["gain"])


def learn_jump_idle():
    # element, X, frames, offset, pair
    # Each element learns twice in a row, so that the line before the window holds its own sample
    # from the lead-in pulse, which the window must leave out.
    plan = ((4, 40, 1, 1, -1),
            (4, 40, -1, -10, None),
            (21, 40, 2, 3, 1),
            (21, 40, 1, -20, None),
            (38, 40, 1, -2, -1),
            (38, 40, -1, 2, -1),
            (55, 40, 3, 0, 1),
            (55, 24, 1, -5, -1),
            (13, 24, 1, -1, 2),
            (13, 16, 1, 1, -2),
            (47, 16, -1, -4, None),
            (47, 40, 2, -40, None))
    pulses = [JumpPulse(element, delay, 64, frames, offset, pair, capture=(0, 3, 4, 5, 20, 30),
                        traffic=outside_window(30), follow=loopback_again, lead_in=48)
              for element, delay, frames, offset, pair in plan]
    return learn_jump_series(
        "learn_jump_idle", "Loopback samples outside every window: each learned pulse follows a pulse without "
        "learning in the same sequence, whose loopback samples arrive after the learned start and before the "
        "window, and after the window's last pair our own samples keep lb_valid high in every cycle until 30 "
        "cycles after U, through a jump by whole frames after HALT. Each element learns in two pulses in a row, "
        "and the capture table is read after each update.",
        strap=0, time0=0x0000_0577_2156_7490, seed=135, pulses=pulses)


# jumps by part of a frame

PART_STEPS = (1, 5, 13, 17, -1, -3, -15, -18, -31)


def loopback_off_at_jump(b, pulse):
    """Traffic: the loopback model off from the first jump on, so that no sample comes after it."""
    b.loopback(pulse["element"], pulse["delay"], pulse["gain"], enable=False, at=pulse["first_jump"])


def learn_jump_part():
    pulses = []
    # Every offset around the third and the last of four pairs, each with another step. After the
    # last pair, the elements are chosen so that no jump reaches U - 2.
    for pair, turn, elements in ((2, 0, [(5 * n + 2) % 64 for n in range(16)]),
                                 (-1, 4, [(7 * n + 44) % 64 for n in range(16)])):
        for n, offset in enumerate(range(-8, 8)):
            pulses.append(JumpPulse(elements[n], 40, 64, 0, offset, pair, cycles=PART_STEPS[(n + turn) % 9],
                                    traffic=loopback_off_at_jump, follow=loopback_again))

    # Around U, with the loopback quiet: each offset k puts the jump in the cycle that would have
    # had local time U + k, and the steps land before U - 2, onto U - 2 to U, or past U.
    plan = ((-4, (1, 2, 3, 4, 5, -3)),
            (-3, (1, 3, 5, -1)),
            (-2, (1, 2, 5, -1, -18)),
            (-1, (1, -1, 13, -15)),
            (0, (1, -1, -2, -3, 17)),
            (1, (-1, -3, 5)))
    number = 0
    for offset, steps in plan:
        for step in steps:
            pulses.append(JumpPulse((11 * number + 7) % 64, 40, 64, 0, offset, cycles=step))
            number += 1

    # two jumps by part of a frame in a row
    pulses += [JumpPulse(29, 40, 64, 0, 1, -1, cycles=-3, second=(0, 4, 5),
                         traffic=loopback_off_at_jump, follow=loopback_again),
               JumpPulse(50, 40, 64, 0, -2, 2, cycles=13, second=(0, 7, -18),
                         traffic=loopback_off_at_jump, follow=loopback_again),
               JumpPulse(15, 40, 64, 0, -8, cycles=-5, second=(0, 3, 3))]
    return learn_jump_series(
        "learn_jump_part", "Local time jumps by part of a frame after HALT (1 to 31 cycles ahead or back): at every "
        "cycle offset from -8 to 7 around the loopback sample of the third and of the last of four pairs, with the "
        "loopback model off from the jump on, so that no sample comes in the window's span after it, and from "
        "U - 4 to U + 1 onto local times before U - 2, onto U - 2 to U and past U, then two jumps in a row.",
        strap=3, time0=0x0000_0314_1592_6536, seed=136, pulses=pulses)


# requests just after U, with U after a jump ahead

def after_update(kind=None, after=0, lead=None, value=None):
    """Traffic of one learned pulse that acts `after` cycles after U, which follows the jump.

    With no kind, nothing comes, and the pulse is only read as late as the others. An ARM with a
    lead arms a sequence that a HALT returns to idle before its start, and one without finds the
    start time of the learned pulse in START_TIME and comes too late. A write to the learned
    coefficient is placed so that the model's earliest cycle for it is nearest to U + after.
    """
    def traffic(b, pulse):
        update_cycle = pulse["update_cycle"]
        if update_cycle is None or update_cycle <= pulse["jump"]:
            raise ScenarioError("pulse %d: U does not come after the jump" % pulse["number"])
        act = update_cycle + after
        if kind == "ARM":
            if lead is not None:
                armed = (pulse["update"] + after + lead) & TIME_MASK
                b.write(REGISTER_ADDRESS["START_TIME_LO"], armed & 0xFFFFFFFF, "START_TIME_LO",
                        at=pulse["halt"] + 1)
                b.write(REGISTER_ADDRESS["START_TIME_HI"], armed >> 32, "START_TIME_HI", at=pulse["halt"] + 1)
                if b.settle(4) > act - 8 + 2 * b.strap:
                    raise ScenarioError("pulse %d: START_TIME is written too late" % pulse["number"])
                b.command(ARM, act, "ARM at U + %d, lead %d" % (after, lead))
                b.command(HALT, b.cycle_of(armed) - 8, "HALT before the armed start")
                b.at(b.cycle_of(armed))
            else:
                b.command(ARM, act, "ARM at U + %d, too late for the start time left in START_TIME" % after)
        elif kind == "ABORT":
            b.command(ABORT, act, "ABORT at U + %d" % after)
        elif kind == "write":
            def earliest(cycle):
                return int(math.floor((apb_edge(cycle * CORE_PERIOD_NS) + APB_PERIOD_NS) / CORE_PERIOD_NS)) - 1

            requests = [c for c in range(b.now, act + 8)
                        if earliest(c) > update_cycle and c * CORE_PERIOD_NS >= b.apb_hi]
            request = min(requests, key=lambda c: (abs(earliest(c) - act), c))
            b.at(request)
            b.note("coefficient write performed from U + %d on" % (earliest(request) - update_cycle), request)
            b.write(coef_address(pulse["channel"], pulse["element"]), value,
                    "coefficient write just after U of pulse %d" % pulse["number"])
        b.at(pulse["nominal"] + 40)
    return traffic


def learn_jump_late():
    writes = (q14(0.75 - 0.25j), q14(-0.5 + 0.625j))
    # element, length, offset from the last pair's loopback sample, traffic after U
    # U comes 8 cycles after the jump in slot 3, 3 cycles after it in slot 4 and 7 cycles after it in slot 1
    plan = ((3, 64, 1, after_update("ARM", 1, lead=32)),
            (4, 80, 5, after_update("ARM", 3)),
            (33, 64, 4, after_update("ARM", 6, lead=48)),
            (19, 64, 1, after_update("ABORT", 2)),
            (20, 80, 5, after_update("ABORT", 5)),
            (35, 64, 1, after_update("write", 2, value=writes[0])),
            (36, 80, 5, after_update("write", 5, value=writes[1])),
            (51, 64, 1, after_update()),
            (52, 80, 5, after_update()))
    pulses = [JumpPulse(element, 40, length, 1, offset, -1, traffic=traffic)
              for element, length, offset, traffic in plan]
    return learn_jump_series(
        "learn_jump_late", "Local time jumps one frame ahead after HALT, 1 to 7 cycles after the loopback sample of "
        "the last pair of the window and before U, then ARM, ABORT or an APB write of the learned coefficient "
        "comes 1 to 6 cycles after U, and two pulses take the same jump with nothing after U.",
        strap=2, time0=0x0000_0271_8281_8284, seed=130, pulses=pulses)


# a jump ahead that passes over U

def after_skip(second, placement, value):
    """A following learned pulse of element `second`, and an APB write of the first pulse's coefficient.

    The write is made while the following pulse is armed, or after that pulse's feeder reads and
    before its U.
    """
    def follow(b, pulse):
        channel, element, delay, length = pulse["channel"], pulse["element"], pulse["delay"], pulse["length"]
        if second != element:
            b.reg("LEARN_CTRL", second | pulse["shift"] << 8, "element of the following learned pulse")
            b.settle(4)
            b.loopback(second, delay, pulse["gain"])
        start = arm_on_frame(b, 96, "ARM for the learned pulse after pulse %d (element %d)"
                             % (pulse["number"], second))
        b.command(HALT, b.cycle_of(start) + length // 2, "HALT in the following learned pulse")
        note = "coefficient of pulse %d" % pulse["number"]
        if placement == "armed":
            b.write(coef_address(channel, element), value, note + " while the following pulse is armed")
            if b.settle(2) > b.cycle_of(start) - 16:
                raise ScenarioError("pulse %d: the write runs into the following pulse" % pulse["number"])
        else:
            b.at(b.cycle_of(start) + length + 32)
            b.write(coef_address(channel, element), value, note + " before U of the following pulse")
        update = (start + length + LATENCY + delay + 12) & TIME_MASK
        b.at(b.cycle_of(update) + 24)
        b.read_reg("EVENTS", "events of the following learned pulse")
        b.read_reg("STATUS", "idle after the following learned pulse")
        b.read(coef_address(channel, element), "coefficient of pulse %d" % pulse["number"])
        if second != element:
            b.read(coef_address(channel, second), "learned coefficient of the following pulse")
        b.reg("EVENTS", 0x1F, "clear")
    return follow


def learn_jump_skip():
    writes = [q14(complex(0.7, 0.1 * number - 0.3)) for number in range(6)]
    # element, length, offset from U, element of the following pulse, write placement
    plan = ((5, 64, -10, 37, "armed"),
            (18, 80, -10, 18, "window"),
            (44, 64, -3, 44, "armed"),
            (61, 80, -3, 12, "window"),
            (26, 64, -17, 53, "armed"),
            (9, 80, -16, 9, "window"))
    pulses = [JumpPulse(element, 40, length, 1, offset,
                        follow=after_skip(second, placement, writes[number]))
              for number, (element, length, offset, second, placement) in enumerate(plan)]
    return learn_jump_series(
        "learn_jump_skip", "Local time jumps one frame ahead after HALT from before U to after it, from U - 10 to "
        "U + 6 and from U - 3 to U + 13, and onto U - 1 and U, then STATUS is read, a following learned pulse is "
        "armed, and the first pulse's coefficient is written while that pulse is armed or before its U.",
        strap=1, time0=0x0000_0141_4213_5623, seed=131, pulses=pulses)


# coefficient writes, commands and capture around jumps, placed against one pulse's timing

class PlannedPulse:
    """One learned pulse, HALTed inside, whose `plan(b, pulse)` places jumps, commands and writes.

    The plan is called right after the ARM and HALT records are placed, and places its own records at
    cycles from the stop on. It may move pulse["read_at"], where EVENTS, STATUS, the learned coefficient
    and the `capture` entries are read. `after(b, pulse)` follows those reads. With `loopback` False the
    loopback model is off, so the plan sends samples of its own.
    """

    def __init__(self, element, plan, delay=40, length=64, capture=(), after=None, loopback=True, label=""):
        self.element = element
        self.plan = plan
        self.delay = delay
        self.length = length
        self.capture = capture
        self.after = after
        self.loopback = loopback
        self.label = label


def series_descriptor(length, channel, beam):
    """Entry 0 of a planned series, one learned pulse; a length off the frame is one baud."""
    bauds, baud_len = (length // 16, 16) if length % 16 == 0 else (1, length)
    return Descriptor(interval=2000, bauds=bauds, baud_len=baud_len, channel=channel, beam=beam, learn=True,
                      last=True)


def planned_series(name, summary, strap, time0, seed, pulses):
    b = Builder(name, summary, strap=strap, time0=time0, seed=seed)
    channel, beam, shift = 0, 5, 18
    gain = cmath.rect(0.8, math.radians(30))

    series_registers(b)
    b.steering(beam, b.random_steering())
    words = b.random_coefficients()
    for pulse in pulses:
        words[pulse.element] = q14(1.0)
    b.coefficients(channel, words)

    length = element = delay = None
    for number, pulse in enumerate(pulses):
        if pulse.length != length:
            length = pulse.length
            b.descriptor(0, series_descriptor(length, channel, beam))
        if pulse.element != element:
            b.reg("LEARN_CTRL", pulse.element | shift << 8)
        if pulse.delay != delay:
            b.reg("LB_DELAY", pulse.delay)
        element, delay = pulse.element, pulse.delay

        # the plan may have turned the loopback model off, so it is set again for every pulse
        b.settle(4)
        b.loopback(element, delay, gain, enable=pulse.loopback)
        start = arm_on_frame(b, 32, "ARM for learned pulse %d (element %d, X %d)" % (number, element, delay))
        halt = b.cycle_of(start) + max(length // 2, 1)
        b.command(HALT, halt, "HALT in learned pulse %d" % number)
        if pulse.label:
            b.note("pulse %d: %s" % (number, pulse.label), b.cycle_of(start))

        first = (start + ((element - start) & 15)) & TIME_MASK
        count = max((start + length - first + 15) // 16, 0)
        update = (start + length + LATENCY + delay + 12) & TIME_MASK
        timing = dict(number=number, channel=channel, beam=beam, element=element, delay=delay, length=length,
                      shift=shift, gain=gain, start=start, start_cycle=b.cycle_of(start), halt=halt,
                      stop=b.cycle_of(start + length), update=update, nominal=b.cycle_of(update),
                      window=(start + LATENCY + delay) & TIME_MASK,
                      last_pair=b.cycle_of(first + 16 * (count - 1) + LATENCY + delay) if count else None)
        timing["read_at"] = timing["nominal"] + 24
        pulse.plan(b, timing)

        b.at(timing["read_at"])
        b.read_reg("EVENTS", "events of learned pulse %d" % number)
        b.read_reg("STATUS", "status after learned pulse %d" % number)
        b.read(coef_address(channel, element), "learned coefficient of pulse %d" % number)
        for entry in pulse.capture:
            b.read(capture_address(entry), "capture entry %d of pulse %d" % (entry, number))
        b.reg("EVENTS", 0x1F, "clear")
        if pulse.after is not None:
            pulse.after(b, timing)
    b.end()
    b.learn_target = 1 / gain
    return b


def jump_by(b, cycle, step, note):
    b.at(cycle)
    b.note(note, cycle)
    return b.jump(cycle, b.local(cycle) + step)


def jump_to(b, cycle, time, note):
    """Jump by whole frames onto `time`, in the first cycle from `cycle` on where that is possible."""
    cycle += (time - b.local(cycle)) & 15
    b.at(cycle)
    b.note(note, cycle)
    b.jump(cycle, time)
    return cycle


def first_performed(b, cycle):
    """First cycle in which the model lets a table access requested in `cycle` be performed, with APB idle.

    A part of a joined run sees clk_apb up to half a core cycle off its phase in the part's own run,
    so the earliest cycle over that range is taken.
    """
    earliest = []
    for phase in (-CORE_PERIOD_NS / 2, 0.0, CORE_PERIOD_NS / 2):
        start = apb_edge(max(cycle * CORE_PERIOD_NS, b.apb_hi) - phase) + phase
        earliest.append(int(math.floor((start + APB_PERIOD_NS) / CORE_PERIOD_NS)) - 1)
    return min(earliest)


def request_for(b, performed):
    """Cycle from which to request a table access so that it is performed from cycle `performed` on."""
    requests = [c for c in range(b.now, performed + 8) if first_performed(b, c) >= performed]
    if not requests:
        raise ScenarioError("no request at cycle %d or later is performed from cycle %d" % (b.now, performed))
    return min(requests)


def write_learned(b, pulse, cycle, value, note):
    b.at(cycle)
    b.write(coef_address(pulse["channel"], pulse["element"]), value, note)


def late_arm(b, cycle, note):
    """ARM that finds the learned pulse's own start in START_TIME, so it sets ARM_LATE and arms nothing."""
    b.at(cycle)
    b.command(ARM, cycle, note)


# writes of the learned coefficient before, past and back at U

def write_plan(steps):
    """A plan from a list of steps, each (kind, cycles from the nominal U, argument).

    Kinds: "write" (request a write of the learned coefficient), "jump" (by whole frames), "return"
    (jump back by whole frames onto U plus the argument, at the first cycle possible), "abort" and
    "arm". The reads come 40 cycles after the cycle in which U comes, or after the last step.
    """
    def plan(b, pulse):
        u = pulse["nominal"]
        due = u
        for number, (kind, offset, argument) in enumerate(steps):
            cycle = u + offset
            if kind == "write":
                value = q14(complex(0.6, 0.05 * (pulse["number"] % 8) - 0.2))
                write_learned(b, pulse, cycle, value, "write %d of the learned coefficient" % number)
            elif kind == "jump":
                jump_by(b, cycle, 16 * argument, "jump %+d frames at U %+d" % (argument, offset))
            elif kind == "return":
                target = (pulse["update"] + argument) & TIME_MASK
                cycle = jump_to(b, max(cycle, b.now), target, "jump back onto U %+d" % argument)
                due = cycle - argument
            elif kind == "abort":
                b.at(cycle)
                b.command(ABORT, cycle, "ABORT at U %+d" % offset)
            elif kind == "arm":
                late_arm(b, cycle, "ARM at U %+d, too late for the start left in START_TIME" % offset)
            else:
                raise ScenarioError("unknown step %s" % kind)
            if kind == "jump":
                left = (pulse["update"] - b.local(cycle)) & TIME_MASK
                due = cycle + left if left < TIME_MASK >> 1 else None
        b.settle(4)
        pulse["read_at"] = max(b.now + 8, (due or 0) + 40)
    return plan


def learn_jump_write():
    # label, steps against the nominal U; with X = 200 the stop comes 232 cycles before U
    plan = [
        ("before, then over U", (("write", -160, None), ("jump", -60, 5))),
        ("before, then over U and back onto U", (("write", -160, None), ("jump", -60, 5), ("return", 40, 0))),
        ("before, then onto U", (("write", -160, None), ("jump", -80, 5))),
        ("over U, then past", (("jump", -60, 5), ("write", -40, None))),
        ("over U, past, back onto U", (("jump", -60, 5), ("write", -40, None), ("return", 0, 0))),
        ("over U, past, back before U", (("jump", -60, 5), ("write", -40, None), ("return", 0, -48))),
        ("over U, past, back, ABORT", (("jump", -60, 5), ("write", -40, None), ("return", 0, -64),
                                        ("abort", 40, None))),
        ("over U, past, back, ARM", (("jump", -60, 5), ("write", -40, None), ("return", 0, -64),
                                      ("arm", 40, None))),
        ("over U, ABORT past, back", (("jump", -60, 5), ("abort", -40, None), ("return", 0, -32))),
        ("over U, ARM past, back", (("jump", -60, 5), ("arm", -40, None), ("return", 0, -32))),
        ("over U and back onto U", (("jump", -60, 5), ("return", 0, 0))),
        ("write, then ABORT", (("write", -160, None), ("abort", -80, None))),
        ("write, then ARM", (("write", -160, None), ("arm", -80, None))),
        ("ABORT, then write", (("abort", -160, None), ("write", -120, None))),
        ("ARM, then write", (("arm", -160, None), ("write", -120, None))),
    ]
    # The write is performed some cycles after its request, so a jump in each cycle that the model
    # leaves open for it meets the cycle that performs it.
    for after in range(2, 13):
        plan += [("write, jump ahead %d cycles later, both before U" % after,
                  (("write", -160, None), ("jump", -160 + after, 1))),
                 ("write, jump back %d cycles later, both before U" % after,
                  (("write", -160, None), ("jump", -160 + after, -1))),
                 ("past U, write, jump ahead %d cycles later, back" % after,
                  (("jump", -100, 7), ("write", -80, None), ("jump", -80 + after, 1), ("return", 0, -32))),
                 ("past U, write, jump back %d cycles later staying past U, back" % after,
                  (("jump", -100, 8), ("write", -80, None), ("jump", -80 + after, -1), ("return", 0, -32)))]
    elements = [(11 * number + 3) % 64 for number in range(len(plan))]
    pulses = [PlannedPulse(elements[number], write_plan(steps), delay=200, label=label)
              for number, (label, steps) in enumerate(plan)]
    return planned_series(
        "learn_jump_write", "APB writes of the learned coefficient around jumps after HALT: before U and then a "
        "jump over or onto U, past U after a jump over it with and without a jump back to U, ABORT or ARM after "
        "a write and a write after ABORT or ARM, ABORT and ARM past U, and a jump that keeps a write before or "
        "past U in each cycle in which the write may be performed.",
        strap=3, time0=0x0000_1618_0339_8874, seed=140, pulses=pulses)


# the capture table after jumps before the window

def capture_plan(at, step):
    """A jump of `step` cycles at S + `at`, and samples of our own with lb_valid high in every cycle from 24
    cycles before to 56 after the window's first cycle without the jump."""
    def plan(b, pulse):
        opened = pulse["start_cycle"] + LATENCY + pulse["delay"]
        jump = pulse["start_cycle"] + at
        if jump <= max(pulse["halt"], pulse["stop"]):
            raise ScenarioError("pulse %d: the jump comes before the stop" % pulse["number"])
        jump_by(b, jump, step, "jump %+d at S + %d" % (step, at))
        last = opened + 56
        for cycle in range(max(opened - 24, jump + 1), last + 1):
            b.raw_loopback(cycle, (cycle * 37) % 20001 - 10000, (cycle * 91) % 20001 - 10000)
        left = (pulse["update"] - b.local(jump)) & TIME_MASK
        due = jump + left if left < TIME_MASK >> 1 else pulse["nominal"]
        b.at(last + 1)
        pulse["read_at"] = max(b.now + 4, due + 24)
    return plan


def learn_jump_capture():
    entries = (0, 1, 2, 15, 16, 17, 30, 31, 40)
    # cycles after S, step; with X = 100 the window opens at S + 120
    plan = ((30, -16), (30, 16), (60, -32), (60, 32), (100, 32), (104, 16), (105, 16), (103, 16),
            (126, -16), (110, 48), (90, -48))
    pulses = [PlannedPulse((16 * number + 5 + number // 4) % 64, capture_plan(at, step), delay=100, length=16,
                           capture=entries, loopback=False, label="jump %+d at S + %d" % (step, at))
              for number, (at, step) in enumerate(plan)]
    return planned_series(
        "learn_jump_capture", "Jumps of one to three frames either way after a learned pulse of 16 cycles with "
        "X = 100, before S + L + X, onto it, over it and after it, with our own loopback samples in every cycle "
        "around the window's start, and the capture table read.", strap=1, time0=0x0000_2236_0679_7749,
        seed=141, pulses=pulses)


# the update's write held back by the last pair's products

def held_plan(kind=None, after=0, offset_ps=0, jump=True):
    """A jump of one frame onto U, 12 - slot cycles after the last pair's loopback sample, so that the
    pair's products are still on their way at U, then `kind` at U + `after`. Without `jump` U comes
    13 or more cycles after that sample and the write follows at once.

    Kinds: "abort", "arm" (armed for 40 cycles later and HALTed before the start), "late arm" (ARM_LATE),
    "write" and "read" of the learned coefficient, performed from U + `after` on, and "core" and "apb",
    a reset of that domain asserted `offset_ps` into the cycle of U + `after`.
    """
    def plan(b, pulse):
        slot = pulse["element"] & 15
        if kind == "arm":
            b.at(pulse["start_cycle"] - 16)
            armed = (pulse["update"] + after + 40) & TIME_MASK
            b.reg("START_TIME_LO", armed & 0xFFFFFFFF, "start for the ARM at U + %d" % after)
            b.reg("START_TIME_HI", armed >> 32)
        if not jump:
            u = pulse["nominal"]
        else:
            landing = pulse["last_pair"] + 12 - slot
            u = jump_to(b, landing, pulse["update"], "jump +16 onto U, %d cycles after the last pair's loopback "
                                                     "sample" % (12 - slot))
            if u != landing:
                raise ScenarioError("pulse %d: the jump does not land on U" % pulse["number"])
        act = u + after
        if kind == "abort":
            b.at(act)
            b.command(ABORT, act, "ABORT at U + %d" % after)
        elif kind == "arm":
            b.at(act)
            b.command(ARM, act, "ARM at U + %d" % after)
            b.command(HALT, act + 32, "HALT before the armed start")
            b.at(act + 32)
        elif kind == "late arm":
            late_arm(b, act, "ARM at U + %d, too late for the start left in START_TIME" % after)
        elif kind in ("write", "read"):
            b.at(request_for(b, act))
            address = coef_address(pulse["channel"], pulse["element"])
            if kind == "write":
                b.write(address, q14(complex(-0.4, 0.65)), "coefficient write performed from U + %d on" % after)
            else:
                b.read(address, "coefficient read performed from U + %d on" % after)
        elif kind in ("core", "apb"):
            # The read is requested five cycles ahead even where the jump came later, so that it is in
            # flight at the reset whatever the phase of clk_apb.
            b.read(REGISTER_ADDRESS["LFSR_SEED"], "in flight at the %s reset" % kind, at=act - 5)
            release = b.reset(kind, act, offset_ps)
            b.at(first_cycle_after(release) + 48)
            if kind == "core":
                series_registers(b)
                b.reg("LEARN_CTRL", pulse["element"] | pulse["shift"] << 8)
                b.reg("LB_DELAY", pulse["delay"])
                b.read(coef_address(pulse["channel"], pulse["element"]), "after the core reset: old or new")
                b.write(coef_address(pulse["channel"], pulse["element"]), q14(1.0), "known again")
        b.settle(4)
        pulse["read_at"] = max(b.now + 8, u + 40)
    return plan


def learn_jump_held():
    def slot(value, number):
        return value + 16 * (number % 4)

    # element, kind, cycles after U, reset offset in ps, jump
    plan = [(slot(s, s), None, 0, 0, True) for s in range(12)]
    plan += [(slot(15, 0), None, 0, 0, False), (slot(15, 1), "write", 1, 0, False),
             (slot(15, 2), "read", 1, 0, False)]
    for after in range(1, 15):
        plan += [(slot(11, after), "abort", after, 0, True), (slot(11, after + 1), "arm", after, 0, True),
                 (slot(11, after + 2), "write", after, 0, True), (slot(11, after + 3), "read", after, 0, True)]
    plan += [(slot(10, after), "late arm", after, 0, True) for after in (1, 7, 13)]
    plan += [(slot(4, after), "write", after, 0, True) for after in range(1, 9)]
    plan += [(slot(11, number), "core", after, offset_ps, True)
             for number, (after, offset_ps) in enumerate(((1, 2300), (3, 4100), (9, 600), (13, 5200)))]
    plan += [(slot(11, number), "apb", after, offset_ps, True)
             for number, (after, offset_ps) in enumerate(((2, 1700), (8, 3100)))]
    pulses = []
    for element, kind, after, offset_ps, jump in plan:
        text = "jump onto U at the last pair's sample + %d" % (12 - (element & 15)) if jump else "no jump"
        if kind is not None:
            text += ", %s at U + %d" % (kind, after)
        pulses.append(PlannedPulse(element, held_plan(kind, after, offset_ps, jump), label=text))
    return planned_series(
        "learn_jump_held", "A jump of one frame onto U 1 to 12 cycles after the last pair's loopback sample, so "
        "that the update's write waits for that pair's products, then ABORT, ARM, an APB write or read of the "
        "learned coefficient at U + 1 to U + 14, or a core or APB reset while the write waits.",
        strap=2, time0=0x0000_3359_2653_5897, seed=142, pulses=pulses)


# a pulse without learning past U, after a jump over it

def over_plan(land, write=None, frames=16):
    """A jump of `frames` frames at U - 10, over U, then ARM and a pulse of 64 cycles without learning on
    the learned channel, HALTed inside, and a jump back by whole frames onto U + `land` (0 or less).

    `write` is an APB write of the learned coefficient: "armed" past U while the plain pulse is armed,
    "past" past U after the plain pulse, or "before" after the jump back and before U.
    """
    def plan(b, pulse):
        channel, number = pulse["channel"], pulse["number"]
        value = q14(complex(-0.3, 0.5 + 0.05 * (number % 8)))
        jump_by(b, pulse["nominal"] - 10, 16 * frames, "jump %+d frames at U - 10, over U" % frames)

        # entry 0 becomes a pulse without learning until the jump back
        b.descriptor(0, Descriptor(interval=2000, bauds=4, baud_len=16, channel=channel, beam=pulse["beam"],
                                   last=True))
        start = arm_on_frame(b, 96, "ARM past U for a pulse without learning")
        plain = b.cycle_of(start)
        if write == "armed":
            write_learned(b, pulse, b.now + 2, value, "learned coefficient past U, plain pulse armed")
            if b.settle(2) > plain - 16:
                raise ScenarioError("pulse %d: the write runs into the plain pulse" % number)
        b.command(HALT, plain + 32, "HALT in the pulse without learning")
        stop = plain + 64
        b.at(stop + 4)
        b.read_reg("STATUS", "idle past U, update pending")
        if write == "past":
            write_learned(b, pulse, b.settle(4), value, "learned coefficient past U, after the plain pulse")
        b.descriptor(0, series_descriptor(pulse["length"], channel, pulse["beam"]))

        # back once the plain pulse's loopback samples are in
        quiet = stop + LATENCY + pulse["delay"] + 16
        target = (pulse["update"] + land) & TIME_MASK
        back = jump_to(b, max(b.settle(4), quiet), target, "jump back onto U %+d" % land)
        if write == "before":
            write_learned(b, pulse, back + 1, value, "learned coefficient after the jump back, before U")
        b.settle(4)
        pulse["read_at"] = max(b.now + 8, back - land + 40)
    return plan


def learn_jump_over():
    # label, land against U, write, frames of the jump over U
    variants = (("back onto U", 0, None, 16),
                ("write past U after the plain pulse, back onto U", 0, "past", 16),
                ("write past U while armed, back onto U", 0, "armed", 16),
                ("one frame over, write past U after the plain pulse, back onto U", 0, "past", 1),
                ("one frame over, back onto U", 0, None, 1),
                ("back onto U - 8", -8, None, 16),
                ("write past U after the plain pulse, back onto U - 8", -8, "past", 16),
                ("back onto U - 64, write before U", -64, "before", 16))
    # short pulses of 1, 5 and 15 cycles end before the element's slot
    shorts = (1, 5, 15)
    pulses = []
    for number, (label, land, write, frames) in enumerate(variants):
        slot = 15 if shorts[number % 3] == 15 else 5 + number
        pulses.append(PlannedPulse(slot + 16 * (number % 4), over_plan(land, write, frames),
                                   length=shorts[number % 3], label="no sample of the element, " + label))
    for number, (label, land, write, frames) in enumerate(variants):
        pulses.append(PlannedPulse(16 * (number % 4) + 2 * number + 1, over_plan(land, write, frames),
                                   label="learned, " + label))
    return planned_series(
        "learn_jump_over", "A learned pulse that holds no sample of its element, or one that learns for contrast, "
        "a jump over U, ARM and a pulse without learning on the same channel, which reads the coefficients, and "
        "a jump back onto U or before it, with and without an APB write of the learned coefficient past U or "
        "after the jump back.", strap=0, time0=0x0000_4142_1356_2373, seed=143, pulses=pulses)


# several scenarios in one run

def joined(name, summary, parts):
    """Play the scenarios that `parts` build one after the other in one run.

    Each part after the first begins with a reset of both domains that ends as the testbench's own
    start-up reset does, 200 ns after the part's cycle 0. The strap and the time of the part are set
    and the loopback model stopped inside it, so the part then runs as it does alone. Its cycle 0 is
    placed where clk_apb comes nearest to the phase it has at cycle 0 of a run, which keeps the
    part's APB accesses on nearly the same core cycles.
    """
    def phase(cycle):
        return (cycle * CORE_PERIOD_NS + APB_PERIOD_NS / 2) % APB_PERIOD_NS - APB_PERIOD_NS / 2

    lead = 4
    assert_ps = 3000
    length_ps = round(lead * CORE_PERIOD_NS * 1000 + BENCH_RESET_NS * 1000 - assert_ps)
    b = None
    end = 0
    for number, make in enumerate(parts):
        part = make()
        # the builder's own time follows the part's jumps, so the part's time is that of its first record
        first = {s.kind: s.payload for s in part.stims if s.cycle == 0 and s.kind in (STRAP, SET_TIME)}
        strap, time0 = first[STRAP], first[SET_TIME]
        if b is None:
            b = Builder(name, summary, strap=strap, time0=time0)
            b.stims = []
            b.learn_target = getattr(part, "learn_target", None)
            offset = 0
        else:
            offset = min(range(end + 16 + lead, end + 27 + lead), key=lambda cycle: abs(phase(cycle)))
            for kind in (RESET_CORE, RESET_APB):
                b.stims.append(Stim(offset - lead, kind, length_ps | assert_ps << 32, "reset before %s" % part.name))
            b.stims.append(Stim(offset, STRAP, strap, "strap of %s" % part.name))
            b.stims.append(Stim(offset, SET_TIME, time0, "time of %s" % part.name))
            b.stims.append(Stim(offset, LB_MODEL, 0, "loopback model off"))
        b.timeline.append((offset, "part %d, %s, from cycle %d with strap %d and time %d"
                           % (number, part.name, offset, strap, time0)))
        for stim in part.stims:
            if stim.kind == END:
                end = offset + stim.cycle
            elif not (stim.cycle == 0 and stim.kind in (SET_TIME, STRAP)) or number == 0:
                stim.cycle += offset
                b.stims.append(stim)
        b.timeline += [(cycle + offset, text) for cycle, text in part.timeline]
    b.stims.append(Stim(end, END, 0, "end"))
    return b


def straps():
    return joined("straps", "The sets strap1, strap2 and strap3 one after the other in one run, each after a "
                  "reset of both domains in which the strap and the time are set for it.",
                  [lambda: strap(1), lambda: strap(2), lambda: strap(3)])


def learn_jumps():
    parts = [learn, learn_jump, learn_jump_pair, learn_jump_one, learn_jump_ahead3, learn_jump_back3,
             learn_jump_ahead5, learn_jump_back5, learn_jump_first, learn_jump_last, learn_jump_reread,
             learn_jump_early, learn_jump_late, learn_jump_skip, learn_jump_reset, learn_jump_twice,
             learn_jump_short, learn_jump_idle, learn_jump_part, learn_jump_write, learn_jump_capture,
             learn_jump_held, learn_jump_over]
    return joined(
        "learn_jumps", "The set learn, then every set of time jumps after HALT (learn_jump to learn_jump_over), "
        "one after the other in one run, each after a reset of both domains in which the strap and the time are "
        "set for it.", parts)


# full scale

def fullscale():
    b = Builder("fullscale", "Full-scale envelope at quadrant and octant edges with extreme coefficients, a "
                "learned pulse at full scale with a unit loopback gain, and a long learned pulse that saturates "
                "the learner and fills the capture table.", strap=3,
                time0=0x0000_0FED_CBA9_8765, seed=71)
    steering = []
    for quadrant in range(4):
        for offset in (0, 1, 8191, 8192, 8193, 16383):
            steering.append(quadrant * 16384 + offset)
    while len(steering) < 64:
        steering.append(b.rng.randrange(1 << 16))
    extremes = [(16384, 0), (-32768, 0), (32767, 0), (0, 32767), (0, -32768), (32767, 32767),
                (-32768, -32768), (-32768, 32767), (16384, 16384), (-16384, 0), (32767, -32768)]
    set_a = [pack_iq(16384, 0) if e % 2 else pack_iq(*extremes[(e // 2) % len(extremes)]) for e in range(64)]
    set_b = [pack_iq(*extremes[(5 * e + 3) % len(extremes)]) for e in range(64)]
    element = 22
    set_a[element] = pack_iq(16384, 0)

    b.reg("FREQ1", frequency(0.123))
    b.reg("LEARN_CTRL", element | 24 << 8)
    b.reg("LB_DELAY", 40)
    b.codes(0, [0xAAAAAAAA, 0x5555CCCC])
    descs = [
        Descriptor(interval=300, bauds=8, baud_len=32, code_kind=STORED_CODE, code_addr=0, channel=0, beam=0),
        Descriptor(interval=300, bauds=1, baud_len=256, code_kind=NO_CODE, channel=1, beam=0),
        Descriptor(interval=300, bauds=16, baud_len=16, code_kind=LFSR_CODE, channel=0, beam=0),
        Descriptor(interval=256 + 40 + LATENCY + 13 + 50, bauds=8, baud_len=32, code_kind=NO_CODE, channel=0,
                   beam=0, learn=True, last=True),
    ]
    b.descriptors(descs)
    b.steering(0, steering)
    b.coefficients(0, set_a)
    b.coefficients(1, set_b)
    b.settle(8)
    b.loopback(element, 40, 1.0)

    for level in (19897, 32767):
        b.reg("ENV_LEVEL", level, "full scale %d" % level)
        start = b.arm(48, "ARM at level %d" % level)
        halt = b.cycle_of(start) + 3 * 300 + 100
        b.at(halt - 10)
        b.command(HALT, halt, "HALT in the learned pulse")
        b.wait(400)
        b.read_reg("EVENTS", "learner")
        b.reg("EVENTS", 0x1F, "clear")
        b.read(coef_address(0, element), "unit coefficient stays")

    # A long learned pulse against a loopback turned by 90 degrees: the sums saturate at 40 bits,
    # one at each end, and so do the steps and the coefficient. The capture table keeps the first 256 samples, and
    # the slow ramp reaches the 4095-cycle limit of the envelope.
    long_pulse = Descriptor(interval=12800 + 40 + LATENCY + 13 + 40, bauds=128, baud_len=100, channel=0, beam=0,
                            learn=True, last=True)
    b.descriptor(0, long_pulse)
    b.reg("ENV_LEVEL", 19897)
    b.reg("ENV_STEP", 16)
    b.reg("LEARN_CTRL", element | 2 << 8)
    b.settle(8)
    b.loopback(element, 40, 1j)
    start = b.arm(48, "ARM for the long learned pulse")
    b.at(b.cycle_of(start) + 200)
    b.command(HALT, b.now, "HALT in the long pulse")
    b.at(b.cycle_of(start) + long_pulse.period + 20)
    b.read_reg("EVENTS", "LEARN_DONE")
    b.read(coef_address(0, element), "coefficient at its rail")
    for entry in (0, 1, 128, 254, 255):
        b.read(capture_address(entry), "first 256 loopback samples")
    b.end()
    return b


# time wrap

def wrap():
    b = Builder("wrap", "Pulses, a learned pulse and the NCO straddling the 48-bit wrap of the local time.",
                strap=2, time0=0, seed=81)
    channel, beam, element, delay = 3, 11, 50, 48
    b.reg("ENV_STEP", 5000)
    b.reg("FREQ3", frequency(4.4))
    b.reg("LFSR_SEED", 0)
    b.reg("LEARN_CTRL", element | 20 << 8)
    b.reg("LB_DELAY", delay)
    b.codes(254, [0xF00F1234, 0x0FF0ABCD])
    b.codes(0, [0x11112222])
    learned_length = 320
    descs = [
        Descriptor(interval=300, bauds=40, baud_len=6, code_kind=STORED_CODE, code_addr=255, channel=channel, beam=beam),
        Descriptor(interval=5, bauds=1, baud_len=20, code_kind=NO_CODE, channel=channel, beam=beam),
        Descriptor(interval=290, bauds=24, baud_len=10, code_kind=LFSR_CODE, channel=channel, beam=beam),
        # the least gap after a learned pulse, exactly
        Descriptor(interval=learned_length + delay + LATENCY + 13, bauds=10, baud_len=32, code_kind=STORED_CODE,
                   code_addr=254, channel=channel, beam=beam, learn=True),
        Descriptor(interval=310, bauds=9, baud_len=30, code_kind=LFSR_CODE, channel=channel, beam=beam, last=True),
    ]
    b.descriptors(descs)
    b.steering(beam, b.random_steering())
    b.coefficients(channel, b.random_coefficients())
    b.settle(8)
    # the local time wraps some 1,500 cycles from here
    b.set_time0((1 << 48) - (b.now + 1500) - 2 * b.strap + 8)
    b.loopback(element, delay, cmath.rect(0.95, math.radians(10)))

    b.read_reg("TIME_LO", "before the wrap")
    b.read_reg("TIME_HI", "before the wrap")
    # a start time in the past (lead over 2^47) is late
    b.arm(-1000, "ARM with a start in the past")
    b.wait(40)
    b.read_reg("EVENTS", "ARM_LATE")
    b.reg("EVENTS", 1, "clear")
    # the learned pulse 3 straddles the wrap
    first = -(descs[0].period + descs[1].period + descs[2].period + 150)
    start = b.arm(start=first, note="ARM so that the learned pulse straddles the wrap")
    total = sum(d.period for d in descs)
    b.at(b.cycle_of(start) + total + 40)
    b.command(HALT, b.cycle_of(start) + total + 40, "HALT in the second round")
    b.wait(500)
    b.read_reg("TIME_LO", "after the wrap")
    b.read_reg("TIME_HI", "after the wrap")
    b.read(coef_address(channel, element), "learned across the wrap")
    b.read_reg("EVENTS", "LEARN_DONE")
    b.end()
    return b


# status registers around pulse starts

def status():
    b = Builder("status", "DESC_INDEX read at each cycle position around pulse starts, after ARM, through "
                "gaps, a silent pulse and the wrap of the list.", strap=1,
                time0=0x0000_3141_5926_5358, seed=101)
    channel, beam = 1, 6
    b.reg("ENV_STEP", 7000)
    b.reg("FREQ1", frequency(3.7))
    # The interval is not a multiple of three, so that at 150 MHz, where a clk_apb period is within
    # 100 ppm of three core cycles, each start still moves one cycle against the clk_apb edge.
    interval, length = 97, 56
    descs = [Descriptor(interval=interval, bauds=7, baud_len=8, channel=channel, beam=beam) for _ in range(6)]
    descs[3] = Descriptor(interval=interval, bauds=0, baud_len=8, channel=channel, beam=beam)
    descs[5].last = True
    b.descriptors(descs)
    b.steering(beam, b.random_steering())
    b.coefficients(channel, b.random_coefficients())

    # a first sequence leaves entry 4 as the last pulse in progress
    start = b.arm(64, "ARM, first sequence")
    b.at(b.cycle_of(start) + 4 * interval + 20)
    b.command(ABORT, b.now, "ABORT in entry 4")
    b.wait(40)

    # The cycle in which a register read samples moves in steps of two or three core cycles with
    # the clk_apb edge, so the request steps one cycle a pulse over the few cycles before a start.
    start = b.arm(200, "ARM, second sequence")
    b.at(b.cycle_of(start) - 40)
    b.read_reg("DESC_INDEX", "armed, 0 after ARM")
    pulses = 48
    for number in range(pulses):
        pulse_start = b.cycle_of(start) + number * interval
        b.at(pulse_start - 10 + number % 8)
        b.read_reg("DESC_INDEX", "around the start of pulse %d" % number)
    b.at(b.cycle_of(start) + pulses * interval + 10)
    b.command(HALT, b.now, "HALT in a pulse")
    b.wait(150)
    b.read_reg("STATUS", "idle")
    b.end()
    return b


# APB map, waits and timeouts

def apb_wait():
    b = Builder("apb_wait", "Register map, table windows and descriptor staging, table accesses that time out "
                "during a long pulse, and table accesses during a core reset.", strap=0,
                time0=0x0000_0000_0000_0100, seed=91)
    # reset values of the whole map
    for offset in sorted(REGISTERS):
        b.read(offset, "reset value of %s" % REGISTERS[offset][0])
    # read-write registers take every bit they keep
    for offset, (name, kind, reset, bits) in sorted(REGISTERS.items()):
        if kind == "rw":
            b.write(offset, 0xFFFFFFFF, name)
            b.read(offset, name)
            b.write(offset, 0x5A5AA5A5, name)
            b.read(offset, name)
    b.reg("LFSR_SEED", 1)
    b.reg("ENV_LEVEL", 19897)
    b.reg("ENV_STEP", 0xFFFF)
    b.reg("LB_DELAY", 16)
    b.reg("LEARN_CTRL", 0)
    b.reg("EVENTS", 0x1F, "W1C with nothing set")
    # read-only registers and unmapped addresses
    for name in ("ID", "STATUS", "POSITION", "DESC_INDEX", "TIME_LO", "TIME_HI", "MBIST_STATUS", "MBIST_FAIL"):
        b.reg(name, 0x12345678, "read-only")
    for address in (0x0054, 0x0FFC, 0x1800, 0x2400, 0x2FFC, 0x4400, 0x5400, 0x6000, 0x8000, 0xFFFC):
        b.write(address, 0xFFFFFFFF, "unmapped")
        b.read(address, "unmapped")
    b.read(0x0003, "bits 1:0 ignored")
    # table windows, first and last entries
    for address, value in ((desc_address(0), 0x11111111), (desc_address(0, True), 0x22222222),
                           (desc_address(255), 0x33333333), (desc_address(255, True), 0x44444444),
                           (code_address(0), 0x55555555), (code_address(255), 0x66666666),
                           (steer_address(0, 0), 0xFFFF7777), (steer_address(15, 63), 0x00008888),
                           (coef_address(0, 0), 0x9999AAAA), (coef_address(3, 63), 0xBBBBCCCC)):
        b.write(address, value, "window edge")
    for address in (desc_address(0), desc_address(0, True), desc_address(255), desc_address(255, True),
                    code_address(0), code_address(255), steer_address(0, 0), steer_address(15, 63),
                    coef_address(0, 0), coef_address(3, 63), capture_address(0), capture_address(255)):
        b.read(address, "window edge")
    b.write(capture_address(7), 0x1234, "capture is read-only")
    # descriptor staging order
    b.write(desc_address(3), 0xA0A0A0A0, "stage low")
    b.write(desc_address(3, True), 0xB0B0B0B0, "commit entry 3")
    b.write(desc_address(5), 0xC0C0C0C0, "stage low for 5")
    b.write(desc_address(9, True), 0xD0D0D0D0, "high of 9 takes the staged low")
    b.read(desc_address(3), "low of 3")
    b.read(desc_address(3, True), "high of 3 from the read hold")
    b.read(desc_address(9), "low of 9 is the staged value")
    b.read(desc_address(5, True), "high without its low read: hold of entry 9")
    b.read(desc_address(5), "entry 5 was never committed")

    # a long pulse for the table waits
    channel, beam = 0, 0
    b.steering(beam, b.random_steering())
    b.coefficients(channel, b.random_coefficients())
    b.steering(1, [0] * 2)
    long_pulse = Descriptor(interval=4200, bauds=40, baud_len=100, channel=channel, beam=beam)
    follow = Descriptor(interval=400, bauds=4, baud_len=64, channel=channel, beam=beam, last=True)
    b.descriptors([long_pulse, follow])
    b.reg("ENV_STEP", 900)
    b.reg("FREQ0", frequency(2.0))
    start = b.arm(64)
    s0 = b.cycle_of(start)
    b.at(s0 + 200)
    b.read(steer_address(1, 0), "times out", extra_ns=1100 * CORE_PERIOD_NS)
    b.at(s0 + 1500)
    b.write(coef_address(channel, 3), 0x00004000, "times out", extra_ns=1100 * CORE_PERIOD_NS)
    b.at(s0 + 2700)
    b.read(code_address(0), "code table is free during the pulse")
    b.read(desc_address(1), "descriptor table is free during the pulse")
    b.read(desc_address(1, True), "descriptor table is free during the pulse")
    b.read_reg("EVENTS", "TABLE_TIMEOUT")
    b.reg("EVENTS", 0x10, "clear")
    b.at(s0 + 3600)
    b.write(steer_address(beam, 17), 0x4321, "waits for the pulse end", extra_ns=600 * CORE_PERIOD_NS)
    b.at(s0 + 4200 + 300)
    b.command(HALT, b.now, "HALT in the gap after the second pulse")
    b.wait(40)
    b.read(steer_address(1, 0), "unchanged")
    b.read(coef_address(channel, 3), "unchanged")
    b.read(steer_address(beam, 17), "written after the pulse")
    b.read_reg("EVENTS", "cleared")

    # table accesses while the core is held in reset
    b.settle(8)
    release = b.reset("core", b.now, 1000, 3000000)
    b.wait(20)
    for address in (desc_address(1), code_address(0), steer_address(0, 0), coef_address(0, 0),
                    capture_address(0), REGISTER_ADDRESS["ENV_STEP"]):
        b.read(address, "during the core reset")
    b.write(code_address(9), 0x99, "during the core reset")
    b.write(coef_address(1, 1), 0x99, "during the core reset")
    b.at(first_cycle_after(release))
    b.read(steer_address(beam, 17), "first cycle after the reset, either outcome")
    b.wait(60)
    b.read(steer_address(beam, 17), "kept through the reset")
    b.read(coef_address(channel, 3), "kept")
    b.read(code_address(0), "kept")
    b.read_reg("ENV_STEP", "reset value")
    b.end()
    return b


# memory test

MBIST_CTRL = REGISTER_ADDRESS["MBIST_CTRL"]

# Table words at each macro's first and last address, which its test must clear and every other
# test must leave alone. Written again before a test, they also show a first or last word that a
# test does not write.
MARKERS = {
    0: (("desc", 0), ("desc", 255)),
    1: (("code", 0), ("code", 255)),
    4: (("coef", (0, 0)), ("coef", (3, 31))),
    5: (("steer", (0, 0)), ("steer", (15, 63))),
    6: (("coef", (0, 32)), ("coef", (3, 63))),
}


def mbist_start(b, select, note, faults=(), loose=False, at=None, stale=None, exact=False):
    """Write MBIST_CTRL with the start bit from cycle `at` on, with the APB idle, so that the core
    takes the write within a few cycles. Returns the request cycle."""
    cycle = b.now if at is None else b.at(at)
    if b.apb_hi > cycle * CORE_PERIOD_NS:
        raise ScenarioError("%s: a start at cycle %d finds the APB busy" % (b.name, cycle))
    stim = b.write(MBIST_CTRL, MBIST_START | select, note)
    stim.faults = tuple(faults)
    stim.loose = loose
    stim.stale = stale
    stim.exact = exact
    return cycle


def mbist_finish(b, request, note):
    """Wait out a test requested in cycle `request` and read its results."""
    b.at(request + MBIST_DONE + 40)
    b.read_reg("MBIST_STATUS", note)
    b.read_reg("MBIST_FAIL", note)


def exact_requests(b, first, last):
    """Request cycles from `first` to `last` whose access finds the bridge idle and no clk_core edge
    next to its request, each with the cycle in which the core takes it."""
    earliest = cycle_ceil(b.apb_hi + 4 * APB_PERIOD_NS)
    for cycle in range(max(first, earliest), last + 1):
        take = exact_take(apb_edge(cycle * CORE_PERIOD_NS))
        if take is not None:
            yield cycle, take


def status_probe(b, act, busy):
    """The read request whose take comes closest to cycle `act`, at or before it with busy and at or
    after it otherwise, as (request, take), or None."""
    probes = [p for p in exact_requests(b, act - 48, act + 40) if (p[1] <= act if busy else p[1] >= act)]
    if not probes:
        return None
    return max(probes, key=lambda p: p[1]) if busy else min(probes, key=lambda p: p[1])


def mbist_length(b, select, busy):
    """A test taken in a known cycle w, and the cycle in which BUSY falls, seen at the ports.

    With busy, an ARM acts in cycle w + 5,639 and must be refused. Otherwise it acts in w + 5,640,
    arms the sequence, and is ABORTed. A read of MBIST_STATUS comes as close to that cycle, on its
    side, as the two clocks allow. At 150 MHz a clk_apb cycle is three core cycles and 100 ppm, so
    over one test a read's take moves against w in steps of three cycles and never lands on
    w + 5,639.
    """
    name = "busy" if busy else "done"
    b.settle(8)
    low = b.reg("START_TIME_LO", 0, "start time of the ARM at the end of the test")
    high = b.reg("START_TIME_HI", 0, "start time of the ARM at the end of the test")
    offset = MBIST_RUN if busy else MBIST_DONE

    # the first start whose read lands closest to the ARM
    best = None
    for request, w in exact_requests(b, b.now, b.now + 12000):
        probe = status_probe(b, w + offset, busy)
        if probe is not None and (best is None or abs(probe[1] - w - offset) < best[0]):
            best = (abs(probe[1] - w - offset), request, w, probe)
            if best[0] == 0:
                break
    if best is None:
        raise ScenarioError("%s: no start for the length check whose reads the model knows" % b.name)
    _, request, w, (read_request, read_cycle) = best
    mbist_start(b, select, "length, %s side: taken in cycle %d" % (name, w), at=request, exact=True)

    act = w + offset
    start = (b.local(act) + 400) & TIME_MASK
    low.data, high.data = start & 0xFFFFFFFF, start >> 32
    b.command(ARM, act, "ARM at w + %d, %s" % (offset, "refused" if busy else "taken"))
    if not busy:
        b.command(ABORT, act + 20, "ABORT of the ARM after the test")
    b.at(read_request)
    b.read_reg("MBIST_STATUS", "length, %s side: read in cycle w + %d" % (name, read_cycle - w)).exact = True

    b.at(w + MBIST_DONE + 40)
    b.read_reg("EVENTS", "ARM_REFUSED set by the ARM at w + %d" % offset if busy else "no ARM_REFUSED")
    b.reg("EVENTS", EVENT_BITS, "clear")
    b.read_reg("MBIST_STATUS", "length, %s side: done" % name)
    b.note("memory test taken in cycle %d, ARM at w + %d, status read at w + %d" % (w, offset, read_cycle - w), w)


def write_markers(b, macros):
    for number in macros:
        for kind, key in MARKERS.get(number, ()):
            value = b.rng.randrange(1, 1 << 32)
            if kind == "desc":
                b.write(desc_address(key), value, "marker low")
                b.write(desc_address(key, True), b.rng.randrange(1, 1 << 32), "marker high")
            elif kind == "code":
                b.write(code_address(key), value, "marker")
            elif kind == "steer":
                b.write(steer_address(*key), value & 0xFFFF, "marker")
            else:
                b.write(coef_address(*key), value, "marker")


def read_markers(b, note, captures=(0, 255)):
    for number in sorted(MARKERS):
        for kind, key in MARKERS[number]:
            if kind == "desc":
                b.read(desc_address(key), note)
                b.read(desc_address(key, True), note)
            elif kind == "code":
                b.read(code_address(key), note)
            elif kind == "steer":
                b.read(steer_address(*key), note)
            else:
                b.read(coef_address(*key), note)
    for entry in captures:
        b.read(capture_address(entry), note)


def selected(select):
    return [macro.number for macro in MACROS if select >> macro.number & 1]


def pulse_train(b, channel, beam, note, learn=None):
    """Tables loaded again and a short train over a stored code, an LFSR code and, with `learn` as
    (element, delay, gain), a learned pulse against the loopback model; HALTed in its last pulse."""
    b.settle(8)
    b.reg("LFSR_SEED", b.rng.randrange(1, 1 << 32))
    b.codes(0, [b.rng.randrange(1 << 32) for _ in range(2)])
    b.steering(beam, b.random_steering())
    words = b.random_coefficients()
    descs = [Descriptor(interval=240, bauds=9, baud_len=16, code_kind=STORED_CODE, code_addr=0, channel=channel,
                        beam=beam),
             Descriptor(interval=200, bauds=20, baud_len=7, code_kind=LFSR_CODE, channel=channel, beam=beam)]
    if learn is not None:
        element, delay, gain = learn
        words[element] = q14(1.0)
        b.reg("LEARN_CTRL", element | 19 << 8)
        b.reg("LB_DELAY", delay)
        descs.append(Descriptor(interval=128 + delay + LATENCY + 13 + 24, bauds=8, baud_len=16,
                                code_kind=STORED_CODE, code_addr=1, channel=channel, beam=beam, learn=True))
    descs[-1].last = True
    b.descriptors(descs)
    b.coefficients(channel, words)
    b.settle(8)
    if learn is not None:
        b.loopback(element, delay, gain)
    start = b.arm(64, note)
    length = sum(d.period for d in descs)
    b.command(HALT, b.cycle_of(start) + length + 20, "HALT in the train's second round")
    b.at(b.cycle_of(start) + length + 300 + (learn[1] if learn is not None else 0))
    b.read_reg("STATUS", "idle after the train")
    b.read_reg("EVENTS", "after the train")
    if learn is not None:
        b.read(coef_address(channel, learn[0]), "learned coefficient")
        for entry in (0, 1, 7):
            b.read(capture_address(entry), "capture of the learned pulse")
    b.reg("EVENTS", EVENT_BITS, "clear")
    return start


def mbist_faults():
    b = Builder("mbist_faults", "Memory tests of good memories, each macro alone and all seven together, then "
                "one planted fault of each kind in each macro size with the good macros tested beside it, faults "
                "that fail in the same cycle, and the tables loaded again for a pulse train.",
                strap=1, time0=0x0000_2718_2818_2845, seed=301)
    b.reg("ENV_STEP", 3500)
    b.reg("FREQ0", frequency(1.9))

    # good memories, each alone and then all seven
    write_markers(b, MARKERS)
    read_markers(b, "before any test", captures=())
    b.settle(8)
    for select in [1 << macro.number for macro in MACROS] + [ALL_MACROS]:
        request = mbist_start(b, select, "good memories 0x%02x" % select)
        b.at(request + 400)
        b.read_reg("MBIST_STATUS", "busy, no fail")
        b.read_reg("MBIST_CTRL", "select")
        mbist_finish(b, request, "good memories 0x%02x" % select)
        read_markers(b, "after the test of 0x%02x" % select, captures=(0, 255) if select & 8 else ())
        write_markers(b, selected(select))
        b.settle(8)

    # Planted faults, all seven macros selected. The first failure is the earliest failing read,
    # and a tie in one cycle goes to the lowest macro number.
    sessions = [
        # 256 x 64
        [Fault(0, "sa0", 200, 63)],
        [Fault(5, "sa1", 255, 0)],
        [Fault(0, "tf_up", 17, 40)],
        [Fault(5, "tf_down", 128, 31)],
        [Fault(0, "af", 66, 0, 130, 0)],
        [Fault(5, "cf", 12, 7, 250, 56)],
        [Fault(0, "bm", bit=33)],
        # 64 x 64
        [Fault(4, "sa0", 63, 0)],
        [Fault(6, "sa1", 0, 63)],
        [Fault(4, "tf_up", 31, 32)],
        [Fault(6, "tf_down", 62, 1)],
        [Fault(6, "af", 63, 0, 1, 0)],
        [Fault(4, "cf", 40, 2, 9, 3)],
        [Fault(6, "bm", bit=62)],
        # 256 x 32
        [Fault(1, "sa0", 99, 31)],
        [Fault(2, "sa1", 7, 16)],
        [Fault(3, "tf_up", 254, 0)],
        [Fault(2, "tf_down", 77, 5)],
        [Fault(3, "af", 200, 0, 45, 0)],
        [Fault(1, "cf", 129, 30, 128, 1)],
        [Fault(2, "bm", bit=0)],
        # ties and order
        [Fault(0, "sa1", 10, 4), Fault(1, "sa1", 10, 9), Fault(3, "sa1", 10, 30)],
        [Fault(5, "sa0", 3, 2), Fault(6, "sa1", 3, 1)],
        [Fault(1, "tf_down", 250, 7), Fault(4, "cf", 5, 0, 60, 63), Fault(5, "cf", 70, 1, 69, 0)],
        # the first and last addresses, in the order of each element
        [Fault(1, "cf", 0, 3, 255, 4)],
        [Fault(6, "cf", 0, 40, 63, 41)],
        [Fault(5, "cf", 254, 0, 255, 1)],
        [Fault(3, "af", 0, 0, 255, 0)],
    ]
    for faults in sessions:
        label = ", ".join("%s %s" % (MACROS[f.macro].instance, f.kind) for f in faults)
        write_markers(b, MARKERS)
        b.settle(8)
        request = mbist_start(b, ALL_MACROS, "faults: " + label, faults=faults)
        mbist_finish(b, request, "faults: " + label)
        b.settle(8)

    # one macro alone with a fault, and what a failed test leaves in its table
    request = mbist_start(b, 1 << 1, "code table alone, stuck at 1", faults=[Fault(1, "sa1", 21, 9)])
    mbist_finish(b, request, "code table alone, stuck at 1")
    b.read(code_address(21), "the stuck bit after the test")
    b.read(code_address(22), "cleared")
    read_markers(b, "after the faults", captures=(0, 255))

    # the test's length to the cycle, on both sides of BUSY's fall
    mbist_length(b, ALL_MACROS, busy=True)
    mbist_length(b, 0x21, busy=False)

    pulse_train(b, 0, 9, "ARM for the train after the tests", learn=(45, 60, cmath.rect(0.85, math.radians(15))))
    b.end()
    return b


def halt_attempts(b, channel, beam, select, descriptor, halt_offset, last_offset, note):
    """A start in each cycle from the HALT on, one a pulse, until one lands where the test certainly
    starts. Attempts that may start a test are waited out and the selected tables written again."""
    stop_offset = descriptor.length
    for offset in range(last_offset + 1):
        b.settle(8)
        start = b.arm(48, "ARM for the start %d cycles after HALT" % offset)
        first = b.cycle_of(start)
        halt = first + halt_offset
        b.command(HALT, halt, "HALT in the pulse")
        request = mbist_start(b, select, "%s, %d cycles after HALT" % (note, offset), loose=True, at=halt + offset)
        # the core takes the write from three to about fourteen cycles after the request
        if request + 14 < first + stop_offset:
            b.wait(40)
            continue
        mbist_finish(b, request, "start %d cycles after HALT" % offset)
        for number in selected(select):
            if number in (4, 6):
                base = 32 * (number == 6)
                words = b.random_coefficients()
                for element in range(base, base + 32):
                    b.write(coef_address(channel, element), words[element], "coefficient again")
            elif number == 5:
                b.steering(beam, b.random_steering())
            elif number == 0:
                b.descriptor(0, descriptor)


def mbist_halt():
    b = Builder("mbist_halt", "A start of the memory test in each cycle after HALT, while the pulse completes and "
                "the feeder's last reads drain, until it is accepted, with every sample checked.", strap=2,
                time0=0x0000_1414_2135_6237, seed=302)
    channel, beam = 2, 7
    b.reg("ENV_STEP", 5000)
    b.reg("FREQ2", frequency(2.9))
    descriptor = Descriptor(interval=1000, bauds=6, baud_len=16, channel=channel, beam=beam, last=True)
    b.descriptor(0, descriptor)
    b.steering(beam, b.random_steering())
    b.coefficients(channel, b.random_coefficients())
    halt_attempts(b, channel, beam, 1 << 6, descriptor, descriptor.length + 1, LATENCY - 6,
                  "coefficients of tiles 2 and 3")
    b.read_reg("MBIST_STATUS", "last test")
    b.read_reg("MBIST_CTRL", "select")
    pulse_train(b, channel, beam, "ARM after the starts")
    b.end()
    return b


def learned_pulse(b, element, delay, length, note, halt=None):
    """A learned pulse whose loopback samples are our own, one in every cycle from S + L + X, 256 in all,
    so that its capture fills and closes. Returns S."""
    b.settle(8)
    b.reg("LEARN_CTRL", element | 21 << 8)
    b.reg("LB_DELAY", delay)
    b.settle(4)
    b.loopback(element, delay, 0, enable=False)
    start = arm_on_frame(b, 48, note)
    first = b.cycle_of(start)
    if halt is not None:
        b.command(HALT, first + halt, "HALT in the learned pulse")
    opens = first + LATENCY + delay
    gain = cmath.rect(0.9, math.radians(-25))
    for cycle in range(opens, opens + 256):
        value = gain * complex(b.rng.randrange(-9000, 9000), b.rng.randrange(-9000, 9000))
        b.raw_loopback(cycle, int(value.real), int(value.imag))
    b.note("own loopback samples in cycles %d to %d" % (opens, opens + 255), opens)
    return start


def mbist_learn():
    b = Builder("mbist_learn", "Starts refused during a learned pulse, while its update is pending and while its "
                "capture is open, then accepted once the capture closes; the update and the capture stand.",
                strap=3, time0=0x0000_0577_2156_6490, seed=303)
    channel, beam, element, delay, length = 1, 4, 22, 40, 64
    b.reg("ENV_STEP", 4500)
    b.reg("ENV_LEVEL", 14000)
    b.reg("FREQ1", frequency(-2.2))
    b.descriptor(0, Descriptor(interval=3000, bauds=length // 16, baud_len=16, channel=channel, beam=beam, learn=True,
                               last=True))
    b.steering(beam, b.random_steering())
    words = b.random_coefficients()
    words[element] = q14(0.9 + 0.1j)
    b.coefficients(channel, words)

    start = learned_pulse(b, element, delay, length, "ARM for the learned pulse", halt=length // 2)
    first = b.cycle_of(start)
    update = first + length + LATENCY + delay + 12
    closes = first + LATENCY + delay + 255
    b.at(first - 30)
    b.read_reg("STATUS", "armed")
    attempts = [(first + 10, "in the learned pulse"), (first + length + 8, "learner update pending"),
                (update - 20, "learner update pending"), (update + 30, "capture open"),
                (closes - 60, "capture open")]
    for cycle, note in attempts:
        b.settle(4)
        mbist_start(b, ALL_MACROS, "refused: " + note, at=cycle)

    # around the close, then certainly after it
    b.settle(4)
    request = mbist_start(b, 0x27, "as the capture closes", loose=True, at=closes - 8)
    mbist_finish(b, request, "as the capture closes")
    b.read_reg("EVENTS", "LEARN_DONE")
    b.read(coef_address(channel, element), "updated")
    b.settle(8)
    request = mbist_start(b, 0x27, "after the capture closed")
    b.at(request + 200)
    b.read_reg("MBIST_STATUS", "busy")
    mbist_finish(b, request, "after the capture closed")
    b.read(coef_address(channel, element), "kept: not selected")
    for entry in (0, 1, 100, 255):
        b.read(capture_address(entry), "kept: not selected")
    b.read(steer_address(beam, 5), "cleared")
    b.read_reg("STATUS", "idle")
    pulse_train(b, channel, beam, "ARM after the test")
    b.end()
    return b


def mbist_over():
    b = Builder("mbist_over", "A jump over U leaves the update undecided, a start is refused while the capture is "
                "open, then accepted once it closes, which cancels the update (LEARN_CANCELLED) and runs the "
                "test; the coefficient keeps its value.", strap=0, time0=0x0000_3380_4711_0000, seed=304)
    channel, beam, element, delay, length = 3, 11, 50, 48, 64
    b.reg("ENV_STEP", 4500)
    b.reg("ENV_LEVEL", 14000)
    b.reg("FREQ3", frequency(1.1))
    b.descriptor(0, Descriptor(interval=3000, bauds=length // 16, baud_len=16, channel=channel, beam=beam, learn=True,
                               last=True))
    b.steering(beam, b.random_steering())
    words = b.random_coefficients()
    words[element] = q14(0.8 - 0.2j)
    b.coefficients(channel, words)

    start = learned_pulse(b, element, delay, length, "ARM for the learned pulse", halt=length // 2)
    first = b.cycle_of(start)
    update = first + length + LATENCY + delay + 12
    closes = first + LATENCY + delay + 255
    jump_by(b, update - 10, 16 * 16, "jump +16 frames at U - 10, over U")
    b.at(update + 20)
    b.read_reg("STATUS", "update pending, undecided")
    mbist_start(b, 0x01, "refused: capture open after the jump", at=max(b.settle(4), update + 60))
    b.settle(4)
    b.read_reg("STATUS", "update pending, undecided")
    b.settle(4)
    b.read_reg("EVENTS", "nothing yet")
    request = mbist_start(b, 0x01, "accepted: cancels the undecided update", at=max(b.settle(4), closes + 30))
    b.at(request + 120)
    b.read_reg("STATUS", "update cancelled")
    b.read_reg("EVENTS", "LEARN_CANCELLED")
    b.read_reg("MBIST_STATUS", "busy")
    mbist_finish(b, request, "after the cancel")
    b.read(coef_address(channel, element), "kept: the update is discarded")
    b.read(desc_address(0), "cleared")
    b.read(desc_address(0, True), "cleared")
    b.reg("EVENTS", EVENT_BITS, "clear")
    pulse_train(b, channel, beam, "ARM after the test", learn=(element, delay, cmath.rect(0.9, math.radians(10))))
    b.end()
    return b


def mbist_during():
    b = Builder("mbist_during", "During a test: register reads, MBIST_CTRL writes, table accesses in every window, "
                "ARM, HALT, ABORT and NCO_LOAD, and loopback samples; a start in scan mode, with a zero mask and "
                "a mask alone.", strap=1, time0=0x0000_0BAD_CAFE_1234, seed=305)
    channel, beam, element, delay = 0, 2, 9, 32
    b.reg("ENV_STEP", 6000)
    b.reg("FREQ0", frequency(3.1))
    b.descriptor(0, Descriptor(interval=3000, bauds=4, baud_len=16, channel=channel, beam=beam, learn=True,
                               last=True))
    b.steering(beam, b.random_steering())
    b.coefficients(channel, b.random_coefficients())
    b.codes(0, [0x13572468, 0x9ABCDEF0])
    learned_pulse(b, element, delay, 64, "ARM for a learned pulse that fills the capture", halt=32)
    b.wait(LATENCY + delay + 400)
    b.settle(8)

    # scan mode, a zero mask and a mask alone
    scan = b.settle(8)
    b.stims.append(Stim(scan, SCAN_MODE, 1, "scan_mode high"))
    mbist_start(b, ALL_MACROS, "refused: scan_mode high", at=scan + 20)
    b.settle(4)
    b.read_reg("MBIST_STATUS", "no test in scan mode")
    b.read_reg("MBIST_CTRL", "mask unchanged")
    b.settle(4)
    b.stims.append(Stim(b.now, SCAN_MODE, 0, "scan_mode low"))
    mbist_start(b, 0, "refused: empty mask", at=b.now + 20)
    b.write(MBIST_CTRL, 0x55, "mask alone")
    b.read_reg("MBIST_CTRL", "mask stored")
    b.read(code_address(1), "kept")
    b.read(coef_address(channel, 17), "kept")

    # the test, with the capture table kept
    b.write(desc_address(9), 0x600DF00D, "staged before the test")
    b.settle(8)
    request = mbist_start(b, 0x77, "all but the capture table")
    b.at(request + 60)
    b.read_reg("MBIST_STATUS", "busy")
    b.read_reg("MBIST_CTRL", "select")
    b.read_reg("MBIST_FAIL", "no fail yet")
    b.write(MBIST_CTRL, 0x03, "refused: mask alone during a test")
    b.write(MBIST_CTRL, MBIST_START | 0x03, "refused: start during a test")
    for address, write in ((desc_address(9), True), (desc_address(9), False), (desc_address(9, True), False),
                           (desc_address(2, True), True), (code_address(1), False), (code_address(1), True),
                           (steer_address(beam, 3), False), (steer_address(beam, 3), True),
                           (coef_address(channel, 17), False), (coef_address(channel, 17), True),
                           (capture_address(4), False), (capture_address(4), True)):
        if write:
            b.write(address, 0x0BADBEEF, "refused: table write during a test")
        else:
            b.read(address, "refused: table read during a test")
    b.read_reg("ID", "registers work")
    b.settle(4)
    b.reg("START_TIME_LO", b.local(b.now + 400) & 0xFFFFFFFF)
    b.reg("START_TIME_HI", b.local(b.now + 400) >> 32)
    arm = b.settle(4) + 8
    b.command(ARM, arm, "refused: ARM during a test")
    b.command(NCO_LOAD, arm + 40, "NCO_LOAD during a test")
    b.command(HALT, arm + 80, "HALT during a test")
    b.command(ABORT, arm + 120, "ABORT during a test")
    b.at(arm + 130)
    b.read_reg("STATUS", "not armed")
    b.read_reg("EVENTS", "ARM_REFUSED")
    for cycle in range(arm + 600, arm + 900):
        b.raw_loopback(cycle, 1000 + cycle % 77, -2000 + cycle % 91)
    b.at(arm + 1000)
    b.read_reg("MBIST_STATUS", "still busy")
    mbist_finish(b, request, "all but the capture table")
    b.read_reg("MBIST_CTRL", "select")
    b.read_reg("EVENTS", "ARM_REFUSED only")
    b.reg("EVENTS", EVENT_BITS, "clear")
    for entry in (0, 3, 200, 255):
        b.read(capture_address(entry), "kept: loopback ignored during the test")
    b.read(code_address(1), "cleared")
    b.write(desc_address(9, True), 0x12345678, "high word with the low word staged before the test")
    b.read(desc_address(9), "staged low word")
    b.read(desc_address(9, True), "high word")
    b.read_reg("STATUS", "idle")

    # scan_mode in mid-test returns the macros to their functional ports, and the results are open
    b.settle(8)
    request = mbist_start(b, 0x21, "scan_mode raised in the test")
    b.stims.append(Stim(request + 1500, SCAN_MODE, 1, "scan_mode high in the test"))
    b.stims.append(Stim(request + 1700, SCAN_MODE, 0, "scan_mode low"))
    b.at(request + 1800)
    b.read_reg("MBIST_CTRL", "select")
    mbist_finish(b, request, "results open after scan_mode")
    b.settle(8)
    request = mbist_start(b, 0x21, "a test after the one that scan_mode cut")
    mbist_finish(b, request, "a clean test")

    # scan_mode over every read of a test: each read compares the word that its macro last returned
    # to a functional read. The steering and coefficient words are read as zero after a passing test
    # and then written, which must leave the macros' outputs at zero.
    b.settle(8)
    request = mbist_start(b, 0x60, "steering and coefficients 1 cleared")
    mbist_finish(b, request, "a clean test")
    b.read(steer_address(beam, 5), "zero after the test")
    b.read(coef_address(channel, 37), "zero after the test")
    b.write(steer_address(beam, 5), 0x1234, "written after its read")
    b.write(coef_address(channel, 37), 0x5A5A_C3C3, "written after its read")
    b.settle(8)
    request = mbist_start(b, 0x60, "scan_mode over every read", stale={5: 0, 6: 0})
    b.stims.append(Stim(request + 150, SCAN_MODE, 1, "scan_mode high before the first read"))
    b.stims.append(Stim(request + MBIST_DONE + 60, SCAN_MODE, 0, "scan_mode low after the test"))
    b.at(request + MBIST_DONE + 80)
    b.read_reg("MBIST_STATUS", "both fail at element 2, which expects ones")
    b.read_reg("MBIST_FAIL", "u_steer_ram, element 2, address 0")
    b.settle(8)
    request = mbist_start(b, 0x60, "a test after the one under scan_mode")
    mbist_finish(b, request, "a clean test")
    pulse_train(b, channel, beam, "ARM after the test", learn=(element, delay, cmath.rect(0.95, math.radians(-5))))
    b.end()
    return b


def mbist_resets():
    b = Builder("mbist_resets", "An APB reset in mid-test, which the test runs through, and a core reset in "
                "mid-test, which ends it, clears the registers and leaves the tables to be loaded again.",
                strap=2, time0=0x0000_7700_0000_0041, seed=306)
    channel, beam = 1, 13
    b.reg("ENV_STEP", 2500)
    b.reg("FREQ1", frequency(-0.8))
    b.settle(8)

    request = mbist_start(b, ALL_MACROS, "runs through an APB reset")
    cut = request + 2000
    b.read(REGISTER_ADDRESS["LFSR_SEED"], "in flight at the APB reset", at=cut - 5)
    release = b.reset("apb", cut, 4300)
    b.at(first_cycle_after(release))
    b.read(REGISTER_ADDRESS["MBIST_STATUS"], "first access after the APB reset, still busy",
           extra_ns=12 * APB_PERIOD_NS)
    b.read_reg("MBIST_CTRL", "select kept")
    mbist_finish(b, request, "after the APB reset")

    b.write(coef_address(channel, 3), 0x1234_5678, "not selected")
    b.settle(8)
    request = mbist_start(b, 0x63, "ended by a core reset")
    cut = request + 3000
    b.read(REGISTER_ADDRESS["LFSR_SEED"], "in flight at the core reset", at=cut - 5)
    release = b.reset("core", cut, 1900)
    b.at(first_cycle_after(release))
    b.read(REGISTER_ADDRESS["MBIST_STATUS"], "first access after the core reset", extra_ns=12 * APB_PERIOD_NS)
    b.settle(4)
    b.at(first_cycle_after(release) + 48)
    for name in ("MBIST_STATUS", "MBIST_FAIL", "MBIST_CTRL", "STATUS", "EVENTS"):
        b.read_reg(name, "after the core reset")
    b.read(coef_address(channel, 3), "kept: not selected")
    b.read_reg("ID", "release 3.0")

    # the tables are loaded again, and a second test runs
    b.reg("ENV_STEP", 2500)
    b.reg("FREQ1", frequency(-0.8))
    b.settle(8)
    request = mbist_start(b, 0x63, "after the core reset")
    mbist_finish(b, request, "after the core reset")
    pulse_train(b, channel, beam, "ARM after the tests")
    b.end()
    return b


def mbist_starts():
    parts = [mbist_halt, mbist_learn, mbist_over, mbist_during, mbist_resets]
    return joined(
        "mbist_starts", "The memory test's start conditions and what it does to the rest: mbist_halt, mbist_learn, "
        "mbist_over, mbist_during and mbist_resets one after the other in one run, each after a reset of both "
        "domains.", parts)


# four chained instances

class Array:
    """Four instances chained on the sync bus, one Builder each.

    Lane p sees every bus word 2p cycles after lane 0, so its own bus time is the array time
    minus 2p, and every lane has the same local time in each testbench cycle. The lanes share
    the clocks and resets, and each has its own APB master.
    """

    def __init__(self, name, summary, time0, seed):
        self.name = name
        self.lanes = [Builder("%s_%d" % (name, p), summary, strap=p, time0=time0 - 2 * p, seed=seed + p)
                      for p in range(4)]

    def local(self, cycle):
        return self.lanes[0].local(cycle)

    def cycle_of(self, time):
        return self.lanes[0].cycle_of(time)

    def set_time0(self, time0):
        for p, lane in enumerate(self.lanes):
            lane.set_time0(time0 - 2 * p)

    def settle(self, margin=2):
        return max(lane.settle(margin) for lane in self.lanes)

    def at(self, cycle):
        for lane in self.lanes:
            lane.at(cycle)
        return cycle

    def command(self, command, act_cycle, note=""):
        for lane in self.lanes:
            lane.command(command, act_cycle, note)
        return self.local(act_cycle)

    def reset(self, cycle, offset_ps, length_ps):
        release = 0.0
        for lane in self.lanes:
            release = lane.reset("core", cycle, offset_ps, length_ps)
        return release

    def arm(self, lead, note="ARM"):
        """START_TIME written by each lane at its own pace, then one ARM for all."""
        self.at(self.settle(4))
        writes = []
        for p, lane in enumerate(self.lanes):
            lane.wait(STAGGER * p)
            writes.append((lane.reg("START_TIME_LO", 0), lane.reg("START_TIME_HI", 0)))
        act = self.settle(4) + 8
        start = (self.local(act) + lead) & TIME_MASK
        for low, high in writes:
            low.data, high.data = start & 0xFFFFFFFF, start >> 32
        self.command(ARM, act, "%s, lead %d" % (note, lead))
        self.at(act)
        return start

    def end(self, margin=64):
        self.at(self.settle(margin))
        return [lane.end(0) for lane in self.lanes]


STAGGER = 137


def array_tables(array, beams, channels):
    """Own steering and coefficients in every lane, except element 0, the same everywhere."""
    for lane in array.lanes:
        for beam in beams:
            phases = lane.random_steering()
            phases[0] = 0
            lane.steering(beam, phases)
        for channel in channels:
            words = lane.random_coefficients()
            words[0] = q14(1.0)
            lane.coefficients(channel, words)


def array_alignment():
    a = Array("array", "Four chained instances whose APB writes land 137 cycles apart: every element against "
              "the model, carriers loaded by ARM and by NCO_LOAD inside a pulse.", time0=0x0000_2A2A_5A5A_1234,
              seed=111)
    codes = [random.Random(5).randrange(1 << 32) for _ in range(4)]
    descs = [
        Descriptor(interval=480, bauds=13, baud_len=32, code_kind=STORED_CODE, code_addr=0, channel=0, beam=0),
        Descriptor(interval=450, bauds=25, baud_len=16, code_kind=LFSR_CODE, channel=1, beam=1),
        Descriptor(interval=420, bauds=1, baud_len=350, code_kind=NO_CODE, channel=2, beam=0),
        Descriptor(interval=480, bauds=72, baud_len=6, code_kind=STORED_CODE, code_addr=1, channel=3, beam=1,
                   last=True),
    ]
    first = [frequency(mhz) for mhz in (2.5, -1.75, 6.1, 0.37)]
    second = [frequency(mhz) for mhz in (-3.3, 1.1, 0.9, 5.05)]

    # frequency words first, 137 cycles apart from lane to lane, then the rest of the set-up
    for p, lane in enumerate(a.lanes):
        lane.at(48 + STAGGER * p)
        for channel, word in enumerate(first):
            lane.reg("FREQ%d" % channel, word)
        lane.reg("ENV_STEP", 3000)
        lane.reg("LFSR_SEED", 0x1D872B41)
        lane.codes(0, codes)
        lane.descriptors(descs)
    array_tables(a, (0, 1), range(4))

    start = a.arm(64, "ARM for the whole array")
    round_length = sum(d.period for d in descs)

    # new words written while pulses run, loaded by NCO_LOAD inside a pulse of the second round
    a.at(a.cycle_of(start) + 300)
    for p, lane in enumerate(a.lanes):
        lane.wait(STAGGER * p)
        for channel, word in enumerate(second):
            lane.reg("FREQ%d" % channel, word, "shadow only until NCO_LOAD")
    load = a.cycle_of(start) + round_length + 480 + 201
    assert a.settle(4) < load - 12
    a.at(load - 12)
    a.command(NCO_LOAD, load, "NCO_LOAD inside pulse 5")
    halt = a.cycle_of(start) + 3 * round_length + 100
    a.at(halt - 12)
    a.command(HALT, halt, "HALT in the first pulse of the fourth round")
    a.at(halt + 600)
    for lane in a.lanes:
        lane.read_reg("STATUS", "idle")
        lane.read_reg("EVENTS", "nothing")
    a.end()
    return a


def array_reset():
    a = Array("array_reset", "Four chained instances sharing rst_core_n, with ARM sent at instance 0's port "
              "before, at and after the cycle in which the reset rises: every instance starts, or none.",
              time0=0, seed=121)
    desc = Descriptor(interval=200, bauds=10, baud_len=12, code_kind=LFSR_CODE, channel=0, beam=0, last=True)
    for p, lane in enumerate(a.lanes):
        lane.at(48 + STAGGER * p)
        lane.descriptor(0, desc)
    array_tables(a, (0,), (0,))
    a.at(a.settle(8))

    # Registers are back at their reset values when the ARM acts, so START_TIME is 0 and the
    # sequence arms only while the local time lies in the upper half of the range. The last
    # trial comes shortly before the wrap, so its first pulse starts at local time 0.
    # ARM offset from the cycle of the rise at instance 0's port, and the rise's time in that cycle
    late = round(CORE_PERIOD_NS * 1000) - 400
    trials = ((-12, 3100), (-9, 600), (-7, late), (-7, 600), (0, late), (0, 600), (1, 3100), (2, late),
              (4, 600), (0, 3100))
    trial_length = 180
    wrap = a.lanes[0].now + trial_length * len(trials) + 120
    a.set_time0((1 << 48) - wrap + 8)

    for number, (offset, phase_ps) in enumerate(trials):
        rise = a.lanes[0].now + 40
        a.reset(rise - 24, 1000, 24 * round(CORE_PERIOD_NS * 1000) + phase_ps - 1000)
        a.command(ARM, rise + offset + 8, "ARM %+d cycles from the rise at instance 0" % offset)
        if number < len(trials) - 1:
            a.at(rise + 60)
            for lane in a.lanes:
                lane.read_reg("STATUS", "armed in every lane, or in none")
                lane.read_reg("EVENTS", "no ARM_LATE")
            a.at(rise + trial_length - 40)
    a.at(a.cycle_of(0) + 5 * desc.period + 20)
    a.command(HALT, a.lanes[0].now, "HALT after five pulses")
    a.at(a.lanes[0].now + 300)
    for lane in a.lanes:
        lane.read_reg("STATUS", "idle")
    a.end()
    return a


ARRAY_SCENARIOS = {
    "array": array_alignment,
    "array_reset": array_reset,
}


SCENARIOS = {
    "workload": workload,
    "strap1": lambda: strap(1),
    "strap2": lambda: strap(2),
    "strap3": lambda: strap(3),
    "reset_core": reset_core,
    "reset_apb": reset_apb,
    "reset_cdc": reset_cdc,
    "learn": learn,
    "learn_jump": learn_jump,
    "learn_jump_pair": learn_jump_pair,
    "learn_jump_one": learn_jump_one,
    "learn_jump_ahead3": learn_jump_ahead3,
    "learn_jump_back3": learn_jump_back3,
    "learn_jump_ahead5": learn_jump_ahead5,
    "learn_jump_back5": learn_jump_back5,
    "learn_jump_first": learn_jump_first,
    "learn_jump_last": learn_jump_last,
    "learn_jump_reread": learn_jump_reread,
    "learn_jump_early": learn_jump_early,
    "learn_jump_late": learn_jump_late,
    "learn_jump_skip": learn_jump_skip,
    "learn_jump_reset": learn_jump_reset,
    "learn_jump_twice": learn_jump_twice,
    "learn_jump_short": learn_jump_short,
    "learn_jump_idle": learn_jump_idle,
    "learn_jump_part": learn_jump_part,
    "learn_jump_write": learn_jump_write,
    "learn_jump_capture": learn_jump_capture,
    "learn_jump_held": learn_jump_held,
    "learn_jump_over": learn_jump_over,
    "learn_jumps": learn_jumps,
    "fullscale": fullscale,
    "wrap": wrap,
    "apb_wait": apb_wait,
    "straps": straps,
    "mbist_faults": mbist_faults,
    "mbist_halt": mbist_halt,
    "mbist_learn": mbist_learn,
    "mbist_over": mbist_over,
    "mbist_during": mbist_during,
    "mbist_resets": mbist_resets,
    "mbist_starts": mbist_starts,
    "status": status,
}
