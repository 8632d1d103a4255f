"""Bit-exact reference model of one arauca-wfg instance, run in testbench cycles."""

import bisect
import itertools
import json
import math
import os
from dataclasses import dataclass, field

TIME_MASK = (1 << 48) - 1
HALF_TIME = 1 << 47
FRAME = 16
LEAST_LEAD = 32
MIN_INTERVAL = 32
# cycles after its reference cycle for which the learner keeps a reference
REFERENCE_KEPT = 4092
# cycles after a pair's loopback sample in which its products are still on their way
PRODUCT_CYCLES = 12
TABLE_TIMEOUT = 1024
ID_VALUE = 0x57460003


def clock_period(port):
    """Period in ns of a clock in design.json, which also sets the bench's clocks."""
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "design.json")
    with open(path) as handle:
        clocks = json.load(handle)["clocks"]
    for clock in clocks:
        if clock["port"] == port:
            return float(clock["period_ns"])
    raise KeyError("%s lists no clock %s" % (path, port))


# CORE_PERIOD_NS in the environment makes vectors for another clk_core period, such as the
# specification's 7.2727 ns, which the bench then needs as +period_ns.
CORE_PERIOD_NS = float(os.environ.get("CORE_PERIOD_NS") or clock_period("clk_core"))
# clk_apb runs 100 ppm slow, so that it drifts against clk_core in every run
APB_PERIOD_NS = 20.002
APB_PHASE_NS = 3.0
BENCH_RESET_NS = 200.0
APB_ACCESS_LIMIT = 12
BRIDGE_FIRST_EDGE = 5
EDGE_MARGIN_NS = 1.0
# The bench runs without delays and rounds its edges to the picosecond, so two edges this far
# apart always act in their own order.
EXACT_MARGIN_NS = 0.1

# stimulus kinds
SYNC_CMD = 0x01
SET_TIME = 0x02
APB_WRITE = 0x03
APB_READ = 0x04
STRAP = 0x05
LB_MODEL = 0x06
RESET_CORE = 0x07
RESET_APB = 0x08
MARK_START = 0x09
CHECK = 0x0A
LB_RAW = 0x0B
SCAN_MODE = 0x0C
END = 0x0F

# expected record kinds
EXACT = 0x01
ZERO_RUN = 0x02

# sync commands
NOP, ARM, HALT, ABORT, NCO_LOAD = 0, 1, 2, 3, 4
COMMAND_NAMES = {NOP: "NOP", ARM: "ARM", HALT: "HALT", ABORT: "ABORT", NCO_LOAD: "NCO_LOAD"}

# events
ARM_LATE, LEARN_DONE, LEARN_SKIPPED, LEARN_CANCELLED, TABLE_TIMEOUT_EVENT, ARM_REFUSED = range(6)
EVENT_NAMES = ["ARM_LATE", "LEARN_DONE", "LEARN_SKIPPED", "LEARN_CANCELLED", "TABLE_TIMEOUT", "ARM_REFUSED"]
EVENT_BITS = (1 << len(EVENT_NAMES)) - 1

# code kinds
NO_CODE, STORED_CODE, LFSR_CODE = 0, 1, 2

LFSR_TAPS = 0x80200003


class ScenarioError(Exception):
    """The scenario lets the outcome depend on something the specification leaves open."""


# arithmetic

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def round_shift(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_iq(word):
    return signed(word, 16), signed(word >> 16, 16)


def complex_round(x, y, coef_re, coef_im):
    """(x + jy)(cr + j ci) / 2^14, rounded half away from zero and saturated per part."""
    real = round_shift(x * coef_re - y * coef_im, 14)
    imag = round_shift(x * coef_im + y * coef_re, 14)
    return sat(real, 16), sat(imag, 16)


def lfsr_step(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def sat40(value):
    return sat(value, 40)


class Cordic:
    def __init__(self, iterations=18):
        self.iterations = iterations
        self.atan = [round((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(iterations)]
        self.gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(iterations))
        self.latency = 11 + (iterations + 1) // 2
        self.saturations = 0
        self.cache = {}

    def rotate(self, amplitude, theta):
        key = (amplitude, theta)
        hit = self.cache.get(key)
        if hit is not None:
            self.saturations += hit[1]
            return hit[0]
        big = 4 * amplitude
        quadrant = theta >> 16
        x, y = ((big, 0), (0, big), (-big, 0), (0, -big))[quadrant]
        z = (theta & 0xFFFF) << 2
        for i, step in enumerate(self.atan):
            if z >= 0:
                x, y, z = x - (y >> i), y + (x >> i), z - step
            else:
                x, y, z = x + (y >> i), y - (x >> i), z + step
        out_x = round_shift(x, 2)
        out_y = round_shift(y, 2)
        result = (sat(out_x, 16), sat(out_y, 16))
        saturated = int(result != (out_x, out_y))
        self.saturations += saturated
        if len(self.cache) < 200000:
            self.cache[key] = (result, saturated)
        return result


# descriptors

@dataclass
class Descriptor:
    interval: int = 1000
    bauds: int = 1
    baud_len: int = 100
    code_kind: int = NO_CODE
    code_addr: int = 0
    channel: int = 0
    beam: int = 0
    learn: bool = False
    last: bool = False

    def pack(self):
        assert 0 <= self.interval < 1 << 23 and 0 <= self.bauds < 1 << 11
        assert 1 <= self.baud_len <= 4096
        return (self.interval
                | self.bauds << 23
                | (self.baud_len - 1) << 34
                | self.code_kind << 46
                | self.code_addr << 48
                | self.channel << 56
                | self.beam << 58
                | int(self.learn) << 62
                | int(self.last) << 63)

    @classmethod
    def unpack(cls, word):
        return cls(interval=word & 0x7FFFFF,
                   bauds=(word >> 23) & 0x7FF,
                   baud_len=((word >> 34) & 0xFFF) + 1,
                   code_kind=(word >> 46) & 3,
                   code_addr=(word >> 48) & 0xFF,
                   channel=(word >> 56) & 3,
                   beam=(word >> 58) & 0xF,
                   learn=bool((word >> 62) & 1),
                   last=bool((word >> 63) & 1))

    @property
    def length(self):
        return self.bauds * self.baud_len

    @property
    def period(self):
        return max(self.interval, MIN_INTERVAL)


# register map

REGISTERS = {
    0x00: ("ID", "const", ID_VALUE, 0),
    0x04: ("STATUS", "status", 0, 0),
    0x08: ("EVENTS", "events", 0, EVENT_BITS),
    0x0C: ("POSITION", "position", 0, 0),
    0x10: ("START_TIME_LO", "rw", 0, 0xFFFFFFFF),
    0x14: ("START_TIME_HI", "rw", 0, 0xFFFF),
    0x18: ("LFSR_SEED", "rw", 1, 0xFFFFFFFF),
    0x1C: ("ENV_LEVEL", "rw", 19897, 0xFFFF),
    0x20: ("ENV_STEP", "rw", 0xFFFF, 0xFFFF),
    0x24: ("LEARN_CTRL", "rw", 0, 0x3F3F),
    0x28: ("LB_DELAY", "rw", 16, 0xFFF),
    0x2C: ("DESC_INDEX", "desc_index", 0, 0),
    0x30: ("FREQ0", "rw", 0, 0xFFFFFFFF),
    0x34: ("FREQ1", "rw", 0, 0xFFFFFFFF),
    0x38: ("FREQ2", "rw", 0, 0xFFFFFFFF),
    0x3C: ("FREQ3", "rw", 0, 0xFFFFFFFF),
    0x40: ("TIME_LO", "time_lo", 0, 0),
    0x44: ("TIME_HI", "time_hi", 0, 0),
    0x48: ("MBIST_CTRL", "mbist_ctrl", 0, 0x17F),
    0x4C: ("MBIST_STATUS", "mbist_status", 0, 0),
    0x50: ("MBIST_FAIL", "mbist_fail", 0, 0),
}
REGISTER_ADDRESS = {entry[0]: offset for offset, entry in REGISTERS.items()}

DESC_BASE, CODE_BASE, STEER_BASE, COEF_BASE, CAPTURE_BASE = 0x1000, 0x2000, 0x3000, 0x4000, 0x5000


def desc_address(entry, high=False):
    return DESC_BASE + 8 * entry + (4 if high else 0)


def code_address(word):
    return CODE_BASE + 4 * word


def steer_address(beam, element):
    return STEER_BASE + 4 * (64 * beam + element)


def coef_address(channel, element):
    return COEF_BASE + 4 * (64 * channel + element)


def capture_address(entry):
    return CAPTURE_BASE + 4 * entry


@dataclass
class Target:
    kind: str
    key: object = None
    error: bool = False
    table: str = ""
    window: bool = False


def decode(address, write):
    address &= 0xFFFC
    if address in REGISTERS:
        name, kind, _, _ = REGISTERS[address]
        if kind == "rw":
            return Target("reg", name)
        if kind == "events":
            return Target("events")
        if kind == "mbist_ctrl":
            return Target(kind, name)
        return Target(kind, name, error=write)
    if DESC_BASE <= address < DESC_BASE + 0x800:
        entry = (address - DESC_BASE) >> 3
        if address & 4:
            return Target("desc_hi", entry, table="desc" if write else "", window=True)
        return Target("desc_lo", entry, table="" if write else "desc", window=True)
    if CODE_BASE <= address < CODE_BASE + 0x400:
        return Target("code", (address - CODE_BASE) >> 2, table="code", window=True)
    if STEER_BASE <= address < STEER_BASE + 0x1000:
        index = (address - STEER_BASE) >> 2
        return Target("steer", (index >> 6, index & 63), table="steer", window=True)
    if COEF_BASE <= address < COEF_BASE + 0x400:
        index = (address - COEF_BASE) >> 2
        return Target("coef", (index >> 6, index & 63), table="coef", window=True)
    if CAPTURE_BASE <= address < CAPTURE_BASE + 0x400:
        return Target("capture", (address - CAPTURE_BASE) >> 2, error=write, table="" if write else "capture",
                      window=True)
    return Target("unmapped", error=True)


# memory test

MBIST_START = 1 << 8
MBIST_SELECT = 0x7F
# BUSY reads 1 in cycles w + 1 to w + MBIST_RUN, DONE from w + MBIST_DONE, where w takes the start
MBIST_RUN = 5639
MBIST_DONE = 5640
# the first operation reaches the macros at the edge that ends cycle w + 5
MBIST_FIRST_OPERATION = 5
# A_BIST_EN is high in cycles w + 4 to w + 5637
MBIST_ENABLE = (4, 5637)


@dataclass(frozen=True)
class Macro:
    number: int
    instance: str
    words: int
    width: int


MACROS = (
    Macro(0, "u_desc_ram", 256, 64),
    Macro(1, "u_code_ram", 256, 32),
    Macro(2, "u_refdly_ram", 256, 32),
    Macro(3, "u_capture_ram", 256, 32),
    Macro(4, "u_coef_ram0", 64, 64),
    Macro(5, "u_steer_ram", 256, 64),
    Macro(6, "u_coef_ram1", 64, 64),
)
ALL_MACROS = (1 << len(MACROS)) - 1

FAULT_KINDS = ("sa0", "sa1", "tf_up", "tf_down", "af", "cf", "bm")


@dataclass(frozen=True)
class Fault:
    """A fault of the testbench's SRAM model, active while A_BIST_EN is high in one session of its macro."""

    macro: int
    kind: str
    address: int = 0
    bit: int = 0
    address2: int = 0
    bit2: int = 0

    def check(self):
        macro = MACROS[self.macro]
        if self.kind not in FAULT_KINDS:
            raise ScenarioError("unknown fault kind %s" % self.kind)
        addresses = (self.address, self.address2) if self.kind in ("af", "cf") else (self.address,)
        if any(not 0 <= a < macro.words for a in addresses) or not 0 <= self.bit < macro.width \
                or not 0 <= self.bit2 < macro.width:
            raise ScenarioError("fault %s lies outside %s" % (self, macro.instance))
        if self.kind in ("af", "cf") and self.address == self.address2:
            raise ScenarioError("fault %s needs two addresses" % (self,))

    def line(self, session):
        used = {"af": (self.address, 0, self.address2, 0), "cf": (self.address, self.bit, self.address2, self.bit2),
                "bm": (0, self.bit, 0, 0)}.get(self.kind, (self.address, self.bit, 0, 0))
        return "%s %d %s %d %d %d %d" % ((MACROS[self.macro].instance, session, self.kind) + used)


@dataclass(frozen=True)
class Operation:
    element: int
    background: int
    write: bool
    polarity: int
    address: int


def checkerboard(address, width):
    """Bit i of the word at `address` is (i + address) mod 2."""
    return (0x5555555555555555 if address & 1 else 0xAAAAAAAAAAAAAAAA) & ((1 << width) - 1)


def march_operations():
    """The controller's operations in order: March C- on the solid and the checkerboard background,
    then the masked write and read of element 6. Polarity None is element 6's read, which expects zero.
    """
    up, down = range(256), range(255, -1, -1)
    elements = ((0, up, ((True, 0),)), (1, up, ((False, 0), (True, 1))), (2, up, ((False, 1), (True, 0))),
                (3, down, ((False, 0), (True, 1))), (4, down, ((False, 1), (True, 0))), (5, up, ((False, 0),)))
    operations = []
    for background in (0, 1):
        for element, order, steps in elements:
            for address in order:
                for write, polarity in steps:
                    operations.append(Operation(element, background, write, polarity, address))
    for address in up:
        operations.append(Operation(6, 1, True, 1, address))
        operations.append(Operation(6, 1, False, None, address))
    return tuple(operations)


OPERATIONS = march_operations()


@dataclass
class MarchResult:
    failure: tuple = None
    uncertain: int = None
    image: list = None

    def fail_word(self, macro):
        if self.failure is None:
            return 0
        index, operation = self.failure
        return (operation.address | macro << 8 | operation.element << 11 | operation.background << 14 | 1 << 31)


def march(macro, fault=None, initial=None):
    """Run the test on one macro with at most one planted fault.

    Words are (value, known) pairs, so contents that the test meets unknown stay unknown until they
    are written. The result holds the first read that certainly fails, as (operation index, operation),
    the index of the first read that may fail before it, and the contents at the end.
    """
    full = (1 << macro.width) - 1
    image = list(initial) if initial is not None else [(0, 0)] * macro.words
    kind = fault.kind if fault is not None else None
    fault_address = fault.address if fault is not None else None
    if kind is not None:
        fault.check()
    if kind in ("sa0", "sa1"):
        value, known = image[fault.address]
        bit = 1 << fault.bit
        image[fault.address] = ((value & ~bit) | (bit if kind == "sa1" else 0), known | bit)

    def where(address):
        return fault.address2 if kind == "af" and address == fault.address else address

    def write(address, data, mask):
        place = where(address)
        old, known = image[place]
        if kind == "bm":
            mask |= 1 << fault.bit
        new = (old & ~mask) | (data & mask)
        new_known = (known & ~mask) | mask
        if place == fault_address and kind in ("tf_up", "tf_down"):
            bit = 1 << fault.bit
            held = bit if kind == "tf_down" else 0
            if new & bit != held:
                if known & bit and old & bit == held:
                    new = (new & ~bit) | held
                elif not known & bit:
                    new_known &= ~bit
        if place == fault_address and kind in ("sa0", "sa1"):
            bit = 1 << fault.bit
            new = (new & ~bit) | (bit if kind == "sa1" else 0)
            new_known |= bit
        image[place] = (new & new_known, new_known)
        if kind == "cf" and place == fault.address2:
            aggressor = 1 << fault.bit2
            victim = 1 << fault.bit
            if new & aggressor and new_known & aggressor and not (old & aggressor and known & aggressor):
                value, victim_known = image[fault.address]
                if known & aggressor:
                    image[fault.address] = (value | victim, victim_known | victim)
                elif not (value & victim and victim_known & victim):
                    image[fault.address] = (value & ~victim, victim_known & ~victim)

    result = MarchResult()
    for index, operation in enumerate(OPERATIONS):
        address = operation.address
        if address >= macro.words:
            continue
        pattern = checkerboard(address, macro.width) if operation.background else 0
        if operation.write:
            if operation.element == 6:
                write(address, ~pattern & full, pattern)
            else:
                write(address, pattern ^ (full if operation.polarity else 0), full)
            continue
        expected = 0 if operation.polarity is None else pattern ^ (full if operation.polarity else 0)
        value, known = image[where(address)]
        if result.failure is None:
            if (value ^ expected) & known:
                result.failure = (index, operation)
            elif known != full and result.uncertain is None:
                result.uncertain = index
    result.image = image
    return result


# records

@dataclass
class Stim:
    cycle: int
    kind: int
    payload: int = 0
    note: str = ""
    # APB fields, completed by the model
    addr: int = 0
    data: int = 0
    mask: int = 0xFFFFFFFF
    slverr: int = 0
    either: int = 0
    cycles: int = 0
    # memory test start: faults planted for its session, whether the outcome may stay open, and the
    # word that each selected macro last returned, where scan_mode is to stand over all the reads
    faults: tuple = ()
    loose: bool = False
    stale: dict = None
    # an access on an idle bridge whose take cycle the model knows (exact_take)
    exact: bool = False

    def encode(self):
        payload = self.payload
        if self.kind == APB_WRITE:
            payload = self.addr | self.data << 16 | self.slverr << 48 | self.either << 49 | self.cycles << 84
        elif self.kind == APB_READ:
            payload = (self.addr | (self.data & self.mask) << 16 | self.mask << 48
                       | self.slverr << 80 | self.either << 81 | self.cycles << 84)
        assert 0 <= self.cycle < 1 << 32 and 0 <= payload < 1 << 88
        return "%08x%02x%022x" % (self.cycle, self.kind, payload)


def encode_expect(cycle, kind, payload):
    assert 0 <= payload < 1 << 152
    return "%08x%02x%038x" % (cycle, kind, payload)


# values that APB and the core both touch

class Change:
    __slots__ = ("lo", "hi", "order", "value", "maybe", "source")

    def __init__(self, lo, hi, value, order=None, maybe=False, source=""):
        self.lo, self.hi, self.value, self.order, self.maybe, self.source = lo, hi, value, order, maybe, source


class Word:
    """A register or table word with every change that can reach it, in windows of testbench cycles.

    APB changes carry their order in the APB sequence, which fixes them against other APB accesses
    whatever their windows. A probe returns every value that the word can hold, so the caller can
    reject a race or mask the bits that it leaves open.
    """

    strict = True

    def __init__(self, name, initial, bits=32, reset=None):
        self.name = name
        self.initial = initial
        self.bits = bits
        self.reset = reset
        self.changes = []
        self.cache = None

    def add(self, change):
        self.changes.append(change)
        self.cache = None

    def candidates(self, lo, hi, order=None):
        def before(a):
            if order is not None and a.order is not None:
                return a.order < order
            return a.hi < lo

        def after(a):
            if order is not None and a.order is not None:
                return a.order > order
            return a.lo > hi

        def later(b, a):
            if a.order is not None and b.order is not None:
                return b.order > a.order
            return b.lo > a.hi

        firm = [b for b in self.changes if not b.maybe and before(b)]
        values = []
        for a in self.changes:
            if after(a):
                continue
            if any(later(b, a) for b in firm):
                continue
            values.append(a.value)
        if not firm:
            values.append(self.initial)
        return values

    def read(self, lo, hi, order=None):
        """Value and mask of the bits that every candidate agrees on."""
        values = self.candidates(lo, hi, order)
        full = (1 << self.bits) - 1
        if any(v is None for v in values):
            return 0, 0
        differ = 0
        for v in values[1:]:
            differ |= v ^ values[0]
        return values[0], full & ~differ

    def use(self, lo, hi, what=""):
        """The one value that the core sees in [lo, hi]; a race or an unwritten word is an error."""
        cache = self.cache
        if cache is not None and cache[0] <= lo and hi <= cache[1]:
            return cache[2]
        values = set(self.candidates(lo, hi))
        if not Word.strict:
            known = [v for v in values if v is not None]
            return max(known) if known else 0
        if len(values) != 1 or None in values:
            shown = sorted("unknown" if v is None else hex(v) for v in values)
            raise ScenarioError("%s used in cycles %d..%d %s can be %s" % (self.name, lo, hi, what, ", ".join(shown)))
        value = values.pop()
        if not any(c.lo <= hi and c.hi >= lo for c in self.changes):
            left = max((c.hi for c in self.changes if c.hi < lo), default=-(1 << 60)) + 1
            right = min((c.lo for c in self.changes if c.lo > hi), default=1 << 60) - 1
            self.cache = (left, right, value)
        return value


# APB timing

def apb_edge(time_ns):
    """First clk_apb rising edge at or after time_ns."""
    k = math.ceil((time_ns - APB_PHASE_NS) / APB_PERIOD_NS - 1e-9)
    return APB_PHASE_NS + APB_PERIOD_NS * max(k, 0)


def apb_edge_after(time_ns):
    """First clk_apb rising edge after time_ns, which must not fall next to an edge."""
    edge = apb_edge(time_ns)
    if edge - time_ns < EDGE_MARGIN_NS or time_ns - (edge - APB_PERIOD_NS) < EDGE_MARGIN_NS:
        raise ScenarioError("a reset edge at %.3f ns falls within %.1f ns of a clk_apb edge" % (time_ns, EDGE_MARGIN_NS))
    return edge


def exact_take(start_ns):
    """Cycle in which the core takes an access whose setup phase starts at start_ns, or None when a
    clk_core edge falls next to the request.

    The bridge raises its request at the clk_apb edge after the setup edge. The core's two-stage
    synchronizer passes it at the second clk_core edge after that, and the access is decoded and
    performed in the cycle after, which is the cycle w of a memory test's start.
    """
    request = start_ns + APB_PERIOD_NS
    first = math.floor(request / CORE_PERIOD_NS) + 1
    if min(first * CORE_PERIOD_NS - request, request - (first - 1) * CORE_PERIOD_NS) < EXACT_MARGIN_NS:
        return None
    return first + 2


def cycle_floor(time_ns):
    return int(math.floor(time_ns / CORE_PERIOD_NS))


def cycle_ceil(time_ns):
    return int(math.ceil(time_ns / CORE_PERIOD_NS))


@dataclass
class Access:
    stim: Stim
    order: int
    target: Target
    start_lo: float = 0.0
    start_hi: float = 0.0
    end_lo: float = 0.0
    end_hi: float = 0.0
    perform_lo: int = 0
    perform_hi: int = 0
    error: bool = False
    either: bool = False
    cycles: int = 0
    effect: str = "no"
    outcome: str = ""
    arrive_lo: int = 0
    arrive_hi: int = 0


@dataclass
class Reset:
    domain: str
    assert_ns: float
    release_ns: float

    @property
    def assert_cycle(self):
        return cycle_floor(self.assert_ns)

    @property
    def release_cycle(self):
        return cycle_floor(self.release_ns)


# learner state

@dataclass
class Learn:
    start: int
    start_cycle: int
    length: int
    channel: int
    element: int
    shift: int
    delay: int
    update_time: int
    update_cycle: int
    refs: dict = field(default_factory=dict)
    ref_cycles: dict = field(default_factory=dict)
    coef: int = None
    capture_cycle: int = None
    g_re: int = 0
    g_im: int = 0
    pairs: int = 0
    pending: bool = True
    outcome: str = "pending"
    new_coef: int = None
    cancel_lo: int = None
    cancel_hi: int = None
    part_jumps: list = field(default_factory=list)
    last_pair: int = None
    writes: list = field(default_factory=list)
    judged: int = 0
    late_write: Change = None
    held: Change = None
    write_end: int = None


@dataclass
class Capture:
    opens: int
    index: int = 0
    closed: int = None


@dataclass
class Pulse:
    number: int
    entry: int
    start: int
    start_cycle: int
    desc: Descriptor
    end_cycle: int = None
    outcome: str = "complete"


@dataclass(eq=False)
class Test:
    """A memory test whose start the core takes in one cycle w of [low, high]; `maybe` when it may
    also have been refused."""

    low: int
    high: int
    select: int
    order: int
    note: str = ""
    maybe: bool = False
    sessions: dict = field(default_factory=dict)
    faults: dict = field(default_factory=dict)
    results: dict = field(default_factory=dict)
    failed: int = 0
    fail_word: int = 0
    first: tuple = None
    first_offset: int = None
    cut: int = None
    scanned: int = None
    stale: dict = None
    changes: list = field(default_factory=list)

    def running(self, cycle):
        """1 when BUSY reads 1 in `cycle` whatever w is, 2 when that depends on w, else 0."""
        if self.cut is not None and cycle >= self.cut:
            return 0
        if self.scanned is not None and cycle >= self.scanned:
            return 2 if cycle <= self.high + MBIST_DONE else 0
        if self.maybe:
            return 2 if self.low < cycle <= self.high + MBIST_DONE else 0
        if self.high < cycle <= self.low + MBIST_RUN:
            return 1
        if self.low < cycle <= self.high + MBIST_RUN:
            return 2
        return 0

    def span(self):
        """Cycles in which BUSY certainly reads 1, and the cycles that the test can reach at all."""
        inside = (1, 0) if self.maybe else (self.high + 1, self.low + MBIST_RUN)
        last = self.high + MBIST_DONE
        if self.cut is not None:
            inside = (inside[0], min(inside[1], self.cut - 1))
            last = min(last, self.cut)
        if self.scanned is not None:
            inside = (inside[0], min(inside[1], self.scanned - 1))
        return inside + (self.low, last)


def stale_march(macro, word):
    """First failure of a test whose every read finds the macro on its functional port.

    With scan_mode high, A_BIST_EN is held low and the macro's output keeps the word of its last
    read, against which the collar compares each read of the test. Returns a MarchResult with the
    first failing read, or none.
    """
    full = (1 << macro.width) - 1
    result = MarchResult()
    for index, operation in enumerate(OPERATIONS):
        if operation.write or operation.address >= macro.words:
            continue
        pattern = checkerboard(operation.address, macro.width) if operation.background else 0
        expected = 0 if operation.polarity is None else pattern ^ (full if operation.polarity else 0)
        if expected != word & full:
            result.failure = (index, operation)
            break
    return result


class Instance:
    def __init__(self, stims, iterations=18):
        self.cordic = Cordic(iterations)
        self.latency = self.cordic.latency
        self.stims = sorted(stims, key=lambda s: s.cycle)
        self.time0 = 0
        self.strap = 0
        self.end_cycle = None
        self.resets = [Reset("core", 0.0, BENCH_RESET_NS), Reset("apb", 0.0, BENCH_RESET_NS)]
        self.commands = {}
        self.lb_segments = []
        self.lb_raw = {}
        self.apb = []
        self.checks = []
        self.marks = []
        self.scan_changes = []
        self.decisions = {}
        self.test_spans = []
        for order, s in enumerate(self.stims):
            if s.kind == SET_TIME:
                if s.cycle != 0:
                    raise ScenarioError("SET_TIME is only used at cycle 0")
                self.time0 = s.payload & TIME_MASK
            elif s.kind == STRAP:
                if s.cycle != 0:
                    raise ScenarioError("STRAP is only used at cycle 0")
                self.strap = s.payload & 3
            elif s.kind == END:
                self.end_cycle = s.cycle
            elif s.kind in (RESET_CORE, RESET_APB):
                start = s.cycle * CORE_PERIOD_NS + ((s.payload >> 32) & 0xFFFF) / 1000.0
                length = (s.payload & 0xFFFFFFFF) / 1000.0
                self.resets.append(Reset("core" if s.kind == RESET_CORE else "apb", start, start + length))
            elif s.kind == SYNC_CMD:
                act = s.cycle + 8 - 2 * self.strap
                self.commands[act] = s.payload & 0xF
            elif s.kind == LB_MODEL:
                self.lb_segments.append((s.cycle, s.payload))
            elif s.kind == LB_RAW:
                self.lb_raw[s.cycle] = s.payload
            elif s.kind in (APB_WRITE, APB_READ):
                self.apb.append(Access(s, len(self.apb), decode(s.addr, s.kind == APB_WRITE)))
            elif s.kind == CHECK:
                self.checks.append(s)
            elif s.kind == MARK_START:
                self.marks.append(s.payload & TIME_MASK)
            elif s.kind == SCAN_MODE:
                self.scan_changes.append((s.cycle, s.payload & 1))
        if self.end_cycle is None:
            raise ScenarioError("no END record")
        self.core_resets = [r for r in self.resets if r.domain == "core"]
        self.apb_resets = [r for r in self.resets if r.domain == "apb"]
        self.scan_cycles = [cycle for cycle, _ in self.scan_changes]
        for cycle, value in self.scan_changes:
            if value and any(r.assert_cycle - 40 <= cycle <= r.release_cycle + 40 for r in self.resets[2:]):
                raise ScenarioError("scan_mode rises at cycle %d next to a reset, whose synchronizers it bypasses"
                                    % cycle)

    # time

    def local(self, cycle):
        return (self.time0 + cycle + 2 * self.strap - 8) & TIME_MASK

    def cycle_of(self, time):
        """Testbench cycle whose local time is time (the run never jumps its time)."""
        return (time - self.local(0)) & TIME_MASK

    # state that APB writes reach

    def build_words(self):
        self.regs = {}
        for offset, (name, kind, reset, bits) in REGISTERS.items():
            if kind == "rw":
                self.regs[name] = Word(name, reset, 32, reset)
        self.events = [Word(name, 0, 1, 0) for name in EVENT_NAMES]
        self.desc = [Word("descriptor %d" % i, None, 64) for i in range(256)]
        self.code = [Word("code word %d" % i, None) for i in range(256)]
        self.steer = {(b, e): Word("steering %d/%d" % (b, e), None, 16) for b in range(16) for e in range(64)}
        self.coef = {(c, e): Word("coefficient %d/%d" % (c, e), None) for c in range(4) for e in range(64)}
        self.capture = [Word("capture %d" % i, None) for i in range(256)]
        for reset in self.core_resets[1:]:
            cycle = reset.assert_cycle
            for word in list(self.regs.values()) + self.events:
                word.add(Change(cycle, cycle, word.reset, source="core reset"))

    def schedule(self, busy):
        """APB access windows, outcomes and the changes that they make."""
        self.build_words()
        self.ctrl_writes = []
        previous_lo = previous_hi = 0.0
        staging = 0
        core_resets = sorted(self.core_resets[1:], key=lambda r: r.assert_ns)
        reset_index = 0
        previous_access = None
        # latest end of the periods so far, to find the first period that holds a cycle
        reach = list(itertools.accumulate((b1 for _, b1 in busy), max))
        for access in self.apb:
            s, target = access.stim, access.target
            request = s.cycle * CORE_PERIOD_NS
            access.start_lo = apb_edge(max(request, previous_lo))
            access.start_hi = apb_edge(max(request, previous_hi))
            access.end_lo = access.start_lo + 2 * APB_PERIOD_NS
            access.end_hi = access.start_hi + APB_ACCESS_LIMIT * APB_PERIOD_NS
            access.error = target.error
            perform_lo_ns = access.start_lo + APB_PERIOD_NS
            perform_hi_ns = access.end_hi
            timeout = None

            # the cycles in which the core can take the access, as for a table access
            access.arrive_lo = cycle_floor(access.start_lo + APB_PERIOD_NS)
            access.arrive_hi = cycle_ceil(access.start_hi + 3 * APB_PERIOD_NS) + 2
            if s.exact:
                access.arrive_lo = access.arrive_hi = self.exact_arrival(access, previous_access)
            tested = False
            if target.window:
                place = self.meets_test(access.arrive_lo, access.arrive_hi)
                if place == "inside":
                    access.error = tested = True
                    access.outcome = "refused in a memory test"
                elif place == "edge" and Word.strict:
                    raise ScenarioError("APB access %d at 0x%04x may reach the core as a memory test starts or ends"
                                        % (access.order, s.addr))

            if target.table in ("steer", "coef") and not access.error:
                arrive_lo = cycle_floor(perform_lo_ns)
                arrive_hi = cycle_ceil(access.start_hi + 3 * APB_PERIOD_NS) + 2
                outcomes = set()
                perform = []
                for arrive in range(arrive_lo, arrive_hi + 1):
                    index = bisect.bisect_left(reach, arrive)
                    period = busy[index] if index < len(busy) and busy[index][0] - 2 <= arrive else None
                    if period is None:
                        outcomes.add("done")
                        perform.append(arrive)
                        continue
                    wait = period[1] + 1 - arrive
                    if wait <= TABLE_TIMEOUT - 64:
                        outcomes.add("done")
                        perform.append(period[1] + 4)
                        perform.append(max(period[1] - 10, arrive))
                    elif wait >= TABLE_TIMEOUT + 64:
                        outcomes.add("timeout")
                        perform.append(arrive + TABLE_TIMEOUT)
                    else:
                        raise ScenarioError("APB access %d at 0x%04x: wait %d is too close to the timeout"
                                            % (access.order, s.addr, wait))
                if len(outcomes) > 1:
                    raise ScenarioError("APB access %d at 0x%04x can either wait out a pulse or time out"
                                        % (access.order, s.addr))
                if outcomes == {"timeout"}:
                    timeout = (min(perform) - 2, max(perform) + 2)
                    access.error = True
                    access.outcome = "timeout"
                perform_hi_ns = max(perform) * CORE_PERIOD_NS + CORE_PERIOD_NS
                perform_lo_ns = max(perform_lo_ns, min(perform) * CORE_PERIOD_NS)
                access.end_hi = max(access.end_hi, apb_edge(perform_hi_ns + 8 * APB_PERIOD_NS))
            elif target.table and not tested:
                perform_hi_ns += 4 * CORE_PERIOD_NS
                access.end_hi = apb_edge(access.end_hi + 4 * CORE_PERIOD_NS)

            # resets of either domain
            state = "normal"
            holding = None
            for reset in self.core_resets[1:]:
                if access.end_hi < reset.assert_ns - 10:
                    continue
                if access.start_lo >= reset.release_ns + 6 * APB_PERIOD_NS:
                    continue
                if (access.start_lo >= reset.assert_ns + APB_PERIOD_NS
                        and access.start_hi <= reset.release_ns - APB_PERIOD_NS):
                    state = "in reset" if state == "normal" else state
                    holding = reset
                    access.end_hi = access.start_hi + 5 * APB_PERIOD_NS
                    continue
                state = "either"
                access.end_hi = max(access.end_hi, apb_edge(reset.release_ns)
                                    + (6 + APB_ACCESS_LIMIT) * APB_PERIOD_NS)
            for reset in self.apb_resets[1:]:
                if access.end_hi < reset.assert_ns - 10:
                    continue
                if access.start_lo >= reset.release_ns:
                    if access.start_lo < reset.release_ns + 6 * APB_PERIOD_NS:
                        access.end_hi += 4 * APB_PERIOD_NS
                    continue
                if access.start_lo >= reset.assert_ns - APB_PERIOD_NS and access.start_hi < reset.release_ns:
                    if access.start_lo >= reset.assert_ns:
                        raise ScenarioError("APB access %d starts during an APB reset" % access.order)
                state = "either"
                access.end_lo = min(access.end_lo, reset.assert_ns)
                access.end_hi = max(access.end_hi, apb_edge(reset.release_ns)
                                    + (6 + APB_ACCESS_LIMIT) * APB_PERIOD_NS)
            if state == "in reset":
                access.error = True
                access.outcome = "core in reset"
                timeout = None
                self.exact_length(access, holding)
                perform_hi_ns = access.end_hi
            elif state == "either":
                access.either = True
                access.outcome = "either"
                timeout = None
                perform_hi_ns = max(perform_hi_ns, access.end_hi)

            # the memory test's own register, decided on the previous pass
            if target.kind == "mbist_ctrl" and s.kind == APB_WRITE:
                self.ctrl_writes.append(access)
                decision = self.decisions.get(access.order, "accepted")
                if decision == "refused" and not access.error:
                    access.error = True
                    access.outcome = "refused"
                elif decision == "either" and not access.error:
                    access.either = True
                    access.outcome = "either"

            access.perform_lo = cycle_floor(perform_lo_ns) - 1
            access.perform_hi = cycle_ceil(perform_hi_ns) + 1
            if s.exact and s.kind == APB_READ:
                if access.error or access.either:
                    raise ScenarioError("APB access %d is marked exact and may end in error" % access.order)
                access.perform_lo = access.perform_hi = access.arrive_lo
            if s.kind != APB_WRITE or target.error or (access.error and not access.either):
                access.effect = "no"
            else:
                access.effect = "maybe" if access.either else "yes"
            if not access.outcome:
                access.outcome = "error" if access.error else "done"

            # core resets between the previous access and this one clear the staging register
            while reset_index < len(core_resets) and core_resets[reset_index].assert_ns < access.start_hi:
                reset = core_resets[reset_index]
                reset_index += 1
                settled = previous_access is None or reset.assert_ns > previous_access.end_hi
                staging = 0 if settled and reset.assert_ns < access.start_lo else None

            if timeout is not None:
                word = self.events[TABLE_TIMEOUT_EVENT]
                word.add(Change(timeout[0], timeout[1], 1, source="table timeout"))
            if access.effect != "no":
                staging = self.apply_write(access, staging)
            previous_lo, previous_hi = access.end_lo, access.end_hi
            previous_access = access

    def exact_arrival(self, access, previous):
        """Take cycle of an access marked exact, which must find the bridge idle, its last acknowledge
        gone and both domains long out of reset, with no clk_core edge next to its request."""
        s, target = access.stim, access.target
        where = "APB access %d at 0x%04x, marked exact," % (access.order, s.addr)
        if target.table or access.start_lo != access.start_hi:
            raise ScenarioError("%s is a table access or has no single start edge" % where)
        if previous is not None and access.start_lo < previous.end_hi + 4 * APB_PERIOD_NS:
            raise ScenarioError("%s may meet the previous access's acknowledge" % where)
        if any(reset.assert_ns - 40 * APB_PERIOD_NS < access.start_lo < reset.release_ns + 40 * APB_PERIOD_NS
               for reset in self.resets[2:]):
            raise ScenarioError("%s lies next to a reset" % where)
        take = exact_take(access.start_lo)
        if take is None:
            raise ScenarioError("%s has a clk_core edge next to its request" % where)
        return take

    def exact_length(self, access, holding):
        """Length in clk_apb cycles of an access that the bridge answers while the core is held in reset.

        The bridge takes an access at the edge after its start, but not before the fifth edge after
        rst_apb_n rises, and answers with apb_slverr at the next edge. The core's alive flag must
        have been low for two edges by then, and the access must end before the core reset does.
        """
        if access.start_lo != access.start_hi:
            return
        take = access.start_lo + APB_PERIOD_NS
        for reset in self.apb_resets:
            if take - (BRIDGE_FIRST_EDGE + 1) * APB_PERIOD_NS <= reset.release_ns < take:
                first = apb_edge_after(reset.release_ns) + (BRIDGE_FIRST_EDGE - 1) * APB_PERIOD_NS
                take = max(take, first)
        end = take + APB_PERIOD_NS
        if take - 2 * APB_PERIOD_NS < holding.assert_ns + EDGE_MARGIN_NS or end > holding.release_ns:
            return
        access.cycles = round((end - access.start_lo) / APB_PERIOD_NS)
        access.end_lo = access.end_hi = end

    def apply_write(self, access, staging):
        s, target = access.stim, access.target
        maybe = access.effect == "maybe"

        def change(value):
            return Change(access.perform_lo, access.perform_hi, value, access.order, maybe, "APB write %d" % access.order)

        if target.kind == "reg":
            offset = s.addr & 0xFFFC
            self.regs[target.key].add(change(s.data & REGISTERS[offset][3]))
        elif target.kind == "events":
            for bit in range(len(EVENT_NAMES)):
                if s.data >> bit & 1:
                    self.events[bit].add(change(0))
        elif target.kind == "desc_lo":
            return None if maybe else s.data
        elif target.kind == "desc_hi":
            value = None if staging is None else (s.data << 32) | staging
            self.desc[target.key].add(change(value))
        elif target.kind == "code":
            self.code[target.key].add(change(s.data))
        elif target.kind == "steer":
            self.steer[target.key].add(change(s.data & 0xFFFF))
        elif target.kind == "coef":
            self.coef[target.key].add(change(s.data))
        return staging

    # simulation

    def run(self):
        """Settle the table wait windows and the memory tests on loose passes, then run once with every
        race check on."""
        busy = []
        settled = self.mbist_key()
        try:
            Word.strict = False
            for _ in range(12):
                self.schedule(busy)
                self.simulate()
                if self.busy == busy and self.mbist_key() == settled:
                    break
                busy = self.busy
                settled = self.mbist_key()
            else:
                raise ScenarioError("table wait windows or memory tests do not settle")
        finally:
            Word.strict = True
        self.schedule(busy)
        self.simulate()
        if self.busy != busy or self.mbist_key() != settled:
            raise ScenarioError("table wait windows or memory tests differ on the checked pass")
        self.check_commands()
        self.evaluate_reads()
        self.check_bench_rules()
        return self

    def in_core_reset(self, cycle):
        for reset in self.core_resets:
            if reset.assert_cycle <= cycle <= reset.release_cycle + 3:
                return True
        return False

    def command_acts(self, act):
        """True when the decoder acts on the command, False when a core reset makes it ignore it.

        The rule counts from the cycle in which rst_core_n rises, as the word stands at instance 0's
        port: from that cycle on the command acts, more than 6 cycles before it is ignored, and the
        6 cycles between are left open. A rise next to a clock edge leaves its cycle open too.
        """
        first_port = act - 8
        for reset in self.core_resets:
            start, rise = reset.assert_cycle, reset.release_cycle
            if reset is not self.core_resets[0] and start - 1 <= act <= start + 1:
                raise ScenarioError("command at cycle %d acts as the core reset is asserted" % act)
            if act < start or first_port > rise + 1:
                continue
            phase = reset.release_ns - rise * CORE_PERIOD_NS
            if rise - 7 <= first_port <= rise and not 0.2 < phase < CORE_PERIOD_NS - 0.2:
                raise ScenarioError("command at cycle %d meets a core reset that rises at a clock edge" % act)
            if first_port < rise - 6:
                return False
            if first_port < rise:
                raise ScenarioError("command at cycle %d reaches instance 0 as the core reset rises" % act)
        return True

    def simulate(self):
        latency = self.latency
        end = self.end_cycle
        self.out = [None] * (end + latency + 2)
        self.status = [(0, 0xF)] * (end + 1)
        self.desc_index = [(0, 0xFF)] * (end + 1)
        self.pulses = []
        self.learns = []
        self.busy = []
        self.log = []
        self.check_off = []
        self.cordic.saturations = 0
        self.output_saturations = 0

        self.state = "idle"
        self.first_start = None
        self.pulse = None
        self.next_start = None
        self.next_entry = 0
        self.next_desc = None
        self.stop_at = None
        self.lfsr = 1
        self.lfsr_known = True
        self.freq = [0, 0, 0, 0]
        self.nco_time = None
        self.learn = None
        self.capture_state = None
        self.next_capture = None
        self.learn_pulse = None
        self.index_known = True

        # memory test
        self.tests = []
        self.sessions = [0] * len(MACROS)
        self.open_sessions = set()
        self.new_decisions = {}
        self.ctrl_changes = []
        self.last_pulse_sample = None
        self.quiet_log = {}
        self.arm_cycles = set()
        self.reference_image = None
        decide_at = {}
        quiet_cycles = set()
        scan_rises = {cycle for cycle, value in self.scan_changes if value}
        for access in self.ctrl_writes:
            decide_at.setdefault(access.arrive_hi + 1, []).append(access)
            quiet_cycles.update(range(access.arrive_lo - 1, access.arrive_hi + 1))

        reset_starts = {r.assert_cycle: r for r in self.core_resets[1:]}
        self.reset_starts = sorted(reset_starts)
        lb_segments = sorted(self.lb_segments)
        segment_index = -1

        time = (self.local(0) - 1) & TIME_MASK
        for cycle in range(end + 1):
            previous, time = time, self.local(cycle)
            if time != (previous + 1) & TIME_MASK:
                self.time_jump(cycle, (time - previous - 1) & TIME_MASK)
            for access in decide_at.get(cycle, ()):
                self.decide(access)
            if cycle in scan_rises:
                self.scan_test(cycle)
            if cycle in reset_starts:
                self.core_reset(cycle)

            # loopback input of this cycle
            while segment_index + 1 < len(lb_segments) and lb_segments[segment_index + 1][0] <= cycle:
                segment_index += 1
            lb = None
            if segment_index >= 0:
                since, payload = lb_segments[segment_index]
                if payload >> 50 & 1:
                    element, delay = payload & 63, payload >> 6 & 0xFFF
                    source = cycle - delay
                    if source >= since and source >= 0 and self.out[source] is not None:
                        tag, samples = self.out[source]
                        if tag == element & 15:
                            i, q = samples[2 * (element >> 4)], samples[2 * (element >> 4) + 1]
                            g_re, g_im = signed(payload >> 18, 16), signed(payload >> 34, 16)
                            lb = complex_round(i, q, g_re, g_im)
                elif cycle in self.lb_raw:
                    raw = self.lb_raw[cycle]
                    if raw >> 32 & 1:
                        lb = (signed(raw, 16), signed(raw >> 16, 16))

            if self.in_core_reset(cycle):
                self.status[cycle] = (0, 0xF)
                self.desc_index[cycle] = (0, 0xFF)
                continue

            if cycle in self.commands:
                command = self.commands[cycle]
                if self.command_acts(cycle):
                    self.command(command, time, cycle)
                else:
                    self.log.append((cycle, "%s ignored in core reset" % COMMAND_NAMES.get(command, command)))

            self.sequence(time, cycle)
            self.sample(time, cycle)
            if lb is not None and self.test_running(cycle):
                lb = None
            self.learner(time, cycle, lb)
            self.record_status(time, cycle)
            if cycle in quiet_cycles:
                self.quiet_log[cycle] = self.quiet(cycle)

        for access in decide_at.get(end + 1, ()):
            self.decide(access)
        self.check_scan_mode()
        self.decisions = self.new_decisions
        self.test_spans = [test.span() for test in self.tests]
        self.mbist_series()

        for pulse in self.pulses:
            if pulse.desc.length:
                last = pulse.end_cycle if pulse.end_cycle is not None else end
                self.busy.append((pulse.start_cycle - 6, last + 28))
        self.busy.sort()

    def time_jump(self, cycle, step):
        # A jump by part of a frame while the update is pending is kept, so that the learner can
        # refuse a loopback sample in the window's span after it.
        learn = self.learn
        if learn is not None and learn.pending and step % FRAME:
            shown = step - (1 << 48) if step >= HALF_TIME else step
            learn.part_jumps.append((cycle, shown))

    def core_reset(self, cycle):
        if self.state == "run":
            self.end_pulse(cycle, "cut by core reset")
        self.state = "idle"
        self.pulse = None
        self.stop_at = None
        self.freq = [0, 0, 0, 0]
        self.nco_time = None
        if self.learn is not None and self.learn.pending:
            self.learn.pending = False
            self.learn.outcome = "dropped by core reset"
        # a reset while the write waits for the last products may lose it
        held = self.learn.held if self.learn is not None else None
        if held is not None and held.lo < cycle <= held.hi + 1:
            held.maybe = True
            self.coef[(self.learn.channel, self.learn.element)].cache = None
            self.learn.outcome = "done, write may be lost to the core reset"
        self.learn = None
        self.capture_state = None
        self.next_capture = None
        self.learn_pulse = None
        self.index_known = True
        self.last_pulse_sample = None
        for test in self.tests:
            if test.cut is None and test.low <= cycle <= test.high + MBIST_DONE:
                self.cut_test(test, cycle)
        for later in range(cycle + 1, min(cycle + self.latency + 1, len(self.out))):
            self.out[later] = None
        self.check_off.append((cycle, cycle + 3))
        self.log.append((cycle, "core reset"))

    def set_event(self, bit, cycle, lo=None):
        self.events[bit].add(Change(cycle if lo is None else lo, cycle, 1, source=EVENT_NAMES[bit]))
        self.log.append((cycle, EVENT_NAMES[bit]))

    def drop_update(self, time, cycle, reason):
        learn = self.learn
        if learn is not None and learn.pending and ((learn.update_time - time) & TIME_MASK) < HALF_TIME:
            for change in learn.writes[learn.judged:]:
                if learn.coef is not None and change.lo <= cycle <= change.hi + 1:
                    raise ScenarioError("%s at cycle %d meets APB write %d to the learned coefficient, which may "
                                        "cancel the update first" % (reason, cycle, change.order))
            learn.pending = False
            learn.outcome = "skipped: " + reason
            self.set_event(LEARN_SKIPPED, cycle)

    def command(self, command, time, cycle):
        name = COMMAND_NAMES.get(command, "reserved %d" % command)
        self.log.append((cycle, name))
        if command == ARM:
            self.arm_cycles.add(cycle)
            running = self.test_running(cycle)
            if running == 2 and Word.strict:
                raise ScenarioError("ARM at cycle %d may meet the start or the end of a memory test" % cycle)
            if running:
                self.nco_load(time, cycle)
                self.lfsr = self.regs["LFSR_SEED"].use(cycle - 2, cycle + 2, "at ARM") or 1
                self.lfsr_known = True
                self.set_event(ARM_REFUSED, cycle)
                return
            if self.state == "run":
                self.stop(cycle, "stopped by ARM")
            self.state = "idle"
            self.nco_load(time, cycle)
            seed = self.regs["LFSR_SEED"].use(cycle - 2, cycle + 2, "at ARM")
            self.lfsr = seed or 1
            self.lfsr_known = True
            self.drop_update(time, cycle, "ARM")
            low = self.regs["START_TIME_LO"].use(cycle - 2, cycle + 2, "at ARM")
            high = self.regs["START_TIME_HI"].use(cycle - 2, cycle + 2, "at ARM")
            start = (high << 32 | low) & TIME_MASK
            lead = (start - time) & TIME_MASK
            if LEAST_LEAD <= lead < HALF_TIME:
                self.state = "armed"
                self.first_start = start
                self.next_entry = 0
                self.next_desc = Descriptor.unpack(self.desc[0].use(cycle, cycle + 8, "fetched at ARM"))
                self.index_known = True
            else:
                self.set_event(ARM_LATE, cycle)
        elif command == HALT:
            if self.state == "armed":
                self.state = "idle"
                self.index_known = False
            elif self.state == "run":
                pulse = self.pulse
                offset = (time - pulse.start) & TIME_MASK
                if offset < min(pulse.desc.length, pulse.desc.period):
                    self.stop_at = (pulse.start + min(pulse.desc.length, pulse.desc.period)) & TIME_MASK
                else:
                    self.stop(cycle, "halted")
        elif command == ABORT:
            if self.state == "run":
                self.stop(cycle, "aborted")
            elif self.state == "armed":
                self.index_known = False
            self.state = "idle"
            self.drop_update(time, cycle, "ABORT")
        elif command == NCO_LOAD:
            self.nco_load(time, cycle)

    def nco_load(self, time, cycle):
        self.freq = [self.regs["FREQ%d" % ch].use(cycle - 2, cycle + 2, "at NCO load") for ch in range(4)]
        self.nco_time = time

    def stop(self, cycle, reason):
        self.end_pulse(cycle, reason)
        self.state = "idle"
        self.stop_at = None
        self.index_known = False

    def end_pulse(self, cycle, reason):
        pulse = self.pulse
        if pulse is None or pulse.end_cycle is not None:
            return
        desc = pulse.desc
        offset = (self.local(cycle) - pulse.start) & TIME_MASK
        span = min(offset, desc.length, desc.period)
        pulse.end_cycle = pulse.start_cycle + span - 1
        if span < desc.length:
            pulse.outcome = reason
            if desc.code_kind == LFSR_CODE and span % desc.baud_len:
                self.lfsr_known = False

    def sequence(self, time, cycle):
        if self.state == "armed" and time == self.first_start:
            self.state = "run"
            self.begin_pulse(time, cycle)
        elif self.state == "run":
            if self.stop_at is not None and time == self.stop_at:
                self.end_pulse(cycle, "halted")
                self.state = "idle"
                self.stop_at = None
                self.index_known = False
            elif time == self.next_start:
                self.end_pulse(cycle, "cut by the next start")
                self.begin_pulse(time, cycle)

    def begin_pulse(self, time, cycle):
        self.reference_image = None
        desc = self.next_desc
        entry = self.next_entry
        pulse = Pulse(len(self.pulses), entry, time, cycle, desc)
        self.pulses.append(pulse)
        self.pulse = pulse
        self.next_start = (time + desc.period) & TIME_MASK
        self.next_entry = 0 if desc.last else (entry + 1) & 0xFF
        self.next_desc = Descriptor.unpack(self.desc[self.next_entry].use(cycle, cycle + 8, "fetched after a start"))
        if desc.length == 0:
            pulse.end_cycle = cycle - 1
        self.drop_update(time, cycle, "pulse %d starts" % pulse.number)
        if desc.code_kind == LFSR_CODE and not self.lfsr_known:
            raise ScenarioError("LFSR pulse at cycle %d after a cut LFSR pulse" % cycle)
        if desc.learn and desc.length:
            control = self.regs["LEARN_CTRL"].use(cycle - 2, cycle + 2, "at a learned start")
            delay = self.regs["LB_DELAY"].use(cycle - 2, cycle + 2, "at a learned start")
            delay = min(max(delay, 16), 4064)
            update = (time + desc.length + self.latency + delay + 12) & TIME_MASK
            learn = Learn(start=time, start_cycle=cycle, length=desc.length, channel=desc.channel,
                          element=control & 63, shift=control >> 8 & 63, delay=delay,
                          update_time=update, update_cycle=cycle + desc.length + self.latency + delay + 12)
            word = self.coef[(learn.channel, learn.element)]
            learn.writes = sorted((c for c in word.changes if c.order is not None and c.hi >= cycle),
                                  key=lambda c: c.hi)
            self.learn = learn
            self.learns.append(learn)
            self.next_capture = Capture((time + self.latency + delay) & TIME_MASK)
            self.learn_pulse = pulse

    def sample(self, time, cycle):
        out_cycle = cycle + self.latency
        if self.state != "run":
            return
        # a core reset before the sample leaves clears it, so it is not formed
        if any(cycle < start <= out_cycle for start in self.reset_starts):
            return
        pulse = self.pulse
        desc = pulse.desc
        offset = (time - pulse.start) & TIME_MASK
        slot = time & 15
        if offset >= desc.length or offset >= desc.period:
            self.out[out_cycle] = (slot, (0,) * 8)
            return
        self.last_pulse_sample = cycle
        baud = offset // desc.baud_len
        if desc.code_kind == STORED_CODE:
            word = self.code[(desc.code_addr + (baud >> 5)) & 0xFF].use(cycle - 64, cycle, "by a stored code")
            code = word >> (baud & 31) & 1
        elif desc.code_kind == LFSR_CODE:
            code = self.lfsr & 1
            if offset % desc.baud_len == desc.baud_len - 1:
                self.lfsr = lfsr_step(self.lfsr)
        else:
            code = 0
        level = self.regs["ENV_LEVEL"].use(cycle - 2, cycle + 2, "by the envelope")
        step = self.regs["ENV_STEP"].use(cycle - 2, cycle + 2, "by the envelope")
        amplitude = min(level, step * min(offset + 1, desc.length - offset, 4095))
        if self.nco_time is None:
            carrier = 0
        else:
            carrier = (self.freq[desc.channel] * ((time - self.nco_time) & 0xFFFFFFFF) & 0xFFFFFFFF) >> 14
        samples = []
        learn = self.learn if (self.learn is not None and self.learn.start == pulse.start
                               and self.learn_pulse is pulse) else None
        for tile in range(4):
            element = 16 * tile + slot
            steer = self.steer[(desc.beam, element)].use(cycle - 2, cycle + 16, "by pulse %d" % pulse.number)
            coef = self.coef[(desc.channel, element)].use(cycle - 2, cycle + 16, "by pulse %d" % pulse.number)
            theta = (carrier + (steer << 2) + (code << 17)) & 0x3FFFF
            x, y = self.cordic.rotate(amplitude, theta) if amplitude else (0, 0)
            coef_re, coef_im = unpack_iq(coef)
            i, q = complex_round(x, y, coef_re, coef_im)
            if i in (32767, -32768) or q in (32767, -32768):
                self.output_saturations += 1
            samples += (i, q)
            if learn is not None and element == learn.element:
                learn.refs[time] = (x, y)
                learn.ref_cycles[time] = out_cycle
                if learn.coef is None:
                    learn.coef = coef
                    learn.capture_cycle = cycle
                    for change in learn.writes:
                        if change.lo <= cycle + 20 and change.hi >= cycle - 4:
                            raise ScenarioError("APB write %d to %s meets the learner's capture at cycle %d"
                                                % (change.order, self.coef[(desc.channel, element)].name, cycle))
        self.out[out_cycle] = (slot, tuple(samples))

    def learner(self, time, cycle, lb):
        # The capture opens in the first cycle whose local time is S + L + X or later, which a jump
        # over that time moves. The previous pulse's capture may still write until then.
        capture = self.capture_state
        pending_capture = self.next_capture
        if pending_capture is not None and ((time - pending_capture.opens) & TIME_MASK) < HALF_TIME:
            self.capture_state = capture = pending_capture
            self.next_capture = None
        if lb is not None and capture is not None and capture.index < 256:
            maybe = self.next_capture is not None
            self.capture[capture.index].add(Change(cycle, cycle, pack_iq(*lb), maybe=maybe, source="capture"))
            capture.index += 1
            if capture.index == 256:
                capture.closed = cycle

        learn = self.learn
        if learn is None:
            return
        if lb is not None and learn.pending and learn.part_jumps:
            # such a sample would pair with a reference of another element's slot
            opened = (learn.start + self.latency + learn.delay) & TIME_MASK
            if ((time - opened) & TIME_MASK) < learn.length:
                jump_cycle, step = learn.part_jumps[-1]
                raise ScenarioError("loopback sample at cycle %d, local time %d, lies in the window's span after "
                                    "the jump by %+d cycles at cycle %d, while the update of the learned pulse at "
                                    "cycle %d is pending" % (cycle, time, step, jump_cycle, learn.start_cycle))
        if lb is not None and learn.pending:
            reference = (time - self.latency - learn.delay) & TIME_MASK
            if ((reference - learn.start) & TIME_MASK) < learn.length and (reference & 15) == (learn.element & 15):
                pair = learn.refs.get(reference)
                if pair is not None:
                    age = cycle - learn.ref_cycles[reference]
                    if not 0 <= age <= REFERENCE_KEPT:
                        raise ScenarioError("loopback sample at cycle %d pairs with a reference %d cycles after its "
                                            "reference cycle, outside 0 to %d" % (cycle, age, REFERENCE_KEPT))
                    r_re, r_im = pair
                    d_re, d_im = r_re - lb[0], r_im - lb[1]
                    learn.g_re = sat40(learn.g_re + d_re * r_re)
                    learn.g_re = sat40(learn.g_re + d_im * r_im)
                    learn.g_im = sat40(learn.g_im + d_im * r_re)
                    learn.g_im = sat40(learn.g_im - d_re * r_im)
                    learn.pairs += 1
                    learn.last_pair = cycle
        while learn.pending and learn.judged < len(learn.writes) and learn.writes[learn.judged].hi <= cycle:
            self.judge_write(learn, learn.writes[learn.judged])
            learn.judged += 1
        if learn.pending and time == learn.update_time:
            self.update(learn, cycle)

    def judge_write(self, learn, change):
        """An APB write of the learned coefficient, judged by the local time of the cycle that performs it.

        Before U it cancels the update at once, at U the update overwrites it, and past U it stands
        and cancels the update only if the local time comes back to U while the update is pending.
        """
        if learn.coef is None:
            return
        word = self.coef[(learn.channel, learn.element)]
        places = set()
        for cycle in range(change.lo, change.hi + 1):
            left = (learn.update_time - self.local(cycle)) & TIME_MASK
            places.add("at" if left == 0 else "before" if left < HALF_TIME else "past")
        if len(places) > 1 or "at" in places:
            raise ScenarioError("APB write %d to %s may be performed before, at or past U (cycles %d..%d)"
                                % (change.order, word.name, change.lo, change.hi))
        if change.maybe:
            raise ScenarioError("APB write %d to %s may or may not be performed while the update is pending"
                                % (change.order, word.name))
        if "past" in places:
            if learn.late_write is None:
                learn.late_write = change
            return
        learn.pending = False
        learn.outcome = "cancelled"
        learn.cancel_lo, learn.cancel_hi = change.lo, change.hi
        self.set_event(LEARN_CANCELLED, change.hi + 2, lo=change.lo)

    def update(self, learn, cycle):
        learn.pending = False
        word = self.coef[(learn.channel, learn.element)]
        if learn.coef is None:
            learn.outcome = "no coefficient captured"
            self.set_event(LEARN_DONE, cycle)
            return
        for change in learn.writes:
            if change.lo <= cycle <= change.hi:
                raise ScenarioError("APB write %d to %s meets the learner's update at cycle %d"
                                    % (change.order, word.name, cycle))
        if learn.late_write is not None:
            learn.outcome = "cancelled"
            learn.cancel_lo = learn.cancel_hi = cycle
            self.set_event(LEARN_CANCELLED, cycle)
            return
        coef_re, coef_im = unpack_iq(learn.coef)
        new_re = sat(coef_re + sat(learn.g_re >> learn.shift, 16), 16)
        new_im = sat(coef_im + sat(learn.g_im >> learn.shift, 16), 16)
        learn.new_coef = pack_iq(new_re, new_im)
        learn.outcome = "done"
        self.set_event(LEARN_DONE, cycle)

        # When the last pair's products are still on their way at U, the write waits for them and
        # reaches the table two cycles after they are in, up to 13 cycles after U. An APB write
        # performed meanwhile stands.
        if learn.last_pair is not None and cycle - learn.last_pair <= PRODUCT_CYCLES:
            latest = learn.last_pair + PRODUCT_CYCLES + 2
            for change in learn.writes:
                if cycle < change.lo <= latest and not change.maybe:
                    latest = change.lo - 1
            learn.held = Change(cycle, latest, learn.new_coef, source="held learner update")
            learn.write_end = latest
            word.add(learn.held)
            return
        learn.write_end = cycle + 1
        word.add(Change(cycle, cycle, learn.new_coef, source="learner update"))

    def record_status(self, time, cycle):
        running = self.state == "run"
        armed = self.state == "armed"
        in_pulse = False
        if running:
            pulse = self.pulse
            offset = (time - pulse.start) & TIME_MASK
            in_pulse = offset < min(pulse.desc.length, pulse.desc.period)
        learn = self.learn
        pending = learn is not None and learn.pending
        unknown = 0
        if learn is not None and (abs(cycle - learn.start_cycle) <= 4 or abs(cycle - learn.update_cycle) <= 4):
            unknown |= 8
        # the pending bit clears within a few cycles of the write that cancels
        if learn is not None and learn.outcome == "cancelled" and learn.cancel_lo <= cycle <= learn.cancel_hi + 4:
            unknown |= 8
        if learn is not None and learn.outcome == "pending":
            for change in learn.writes[learn.judged:]:
                if change.lo <= cycle:
                    unknown |= 8
        value = int(running) | int(armed) << 1 | int(in_pulse) << 2 | int(pending) << 3
        self.status[cycle] = (value, unknown)
        # the entry after a stop is left open
        if armed:
            self.desc_index[cycle] = (0, 0)
        elif in_pulse:
            self.desc_index[cycle] = (self.pulse.entry, 0)
        elif running and self.stop_at is None:
            self.desc_index[cycle] = (self.next_entry, 0)
        elif self.state == "idle" and self.index_known:
            self.desc_index[cycle] = (0, 0)
        else:
            self.desc_index[cycle] = (0, 0xFF)

    # memory test

    def mbist_key(self):
        return tuple(sorted(self.decisions.items())), tuple(self.test_spans)

    def test_running(self, cycle):
        """1 when a memory test certainly runs in `cycle`, 2 when that is open, else 0."""
        running = 0
        for test in self.tests:
            state = test.running(cycle)
            if state == 1:
                return 1
            running = max(running, state)
        return running

    def meets_test(self, low, high):
        """Where an access that reaches the core in [low, high] stands against the tests of the last pass."""
        for inside_lo, inside_hi, span_lo, span_hi in self.test_spans:
            if inside_lo <= low and high <= inside_hi:
                return "inside"
            if high >= span_lo and low <= span_hi:
                return "edge"
        return None

    def scan_at(self, cycle):
        index = bisect.bisect_right(self.scan_cycles, cycle) - 1
        return self.scan_changes[index][1] if index >= 0 else 0

    def check_scan_mode(self):
        for reset in self.resets[2:]:
            if any(self.scan_at(cycle) for cycle in range(reset.assert_cycle - 40, reset.release_cycle + 41)):
                raise ScenarioError("scan_mode is high next to the reset at cycle %d, whose synchronizers it bypasses"
                                    % reset.assert_cycle)
        for cycle, value in self.scan_changes:
            if any(t.low - 8 <= cycle <= t.high + 8 for t in self.tests):
                raise ScenarioError("scan_mode changes at cycle %d as a memory test starts" % cycle)

    def scan_test(self, cycle):
        """scan_mode rises in a test: the macros return to their functional ports, and the results,
        the selected tables and the session counts are open from then on."""
        for test in self.tests:
            if test.cut is not None or test.scanned is not None or not test.low < cycle <= test.high + MBIST_DONE:
                continue
            if Word.strict and cycle > test.low + MBIST_RUN - 8:
                raise ScenarioError("scan_mode rises at cycle %d as a memory test ends" % cycle)
            if test.stale is not None:
                # The first read reaches the macros 261 cycles after w, and the last at w + 5,636.
                falls = [c for c, value in self.scan_changes if c > cycle and not value]
                if not (test.high + 8 <= cycle <= test.low + 250) or not falls or falls[0] <= test.high + MBIST_DONE:
                    raise ScenarioError("scan_mode at cycle %d does not stand over every read of the test" % cycle)
                self.log.append((cycle, "scan_mode high over every read of the memory test"))
                continue
            test.scanned = cycle
            for word, change in test.changes:
                change.value = None
                word.cache = None
            if test.select >> 2 & 1:
                self.reference_image = None
            self.open_sessions.update(n for n in range(len(MACROS)) if test.select >> n & 1)
            self.log.append((cycle, "scan_mode high in the memory test"))

    def quiet(self, cycle):
        """Whether the table users let a test start, at the end of `cycle`: 0 no, 1 yes, 2 open.

        The feeder reads a pulse's last coefficient up to L - 4 cycles after its last sample's match
        cycle, and the learner's write, its last products and the capture's last entry take a few
        cycles more, so the cycles right after each of them are left open.
        """
        if self.state != "idle" or self.next_capture is not None or self.scan_at(cycle):
            return 0
        value = 1
        if self.scan_at(cycle - 1) or self.scan_at(cycle + 1):
            value = 2
        if self.last_pulse_sample is not None and cycle - self.last_pulse_sample <= self.latency - 4:
            value = 2
        learn = self.learn
        if learn is not None:
            if learn.pending and ((learn.update_time - self.local(cycle)) & TIME_MASK) < HALF_TIME:
                return 0
            if learn.write_end is not None and cycle <= learn.write_end + 2:
                value = 2
            if learn.last_pair is not None and cycle - learn.last_pair <= PRODUCT_CYCLES + 2:
                value = 2
        capture = self.capture_state
        if capture is not None:
            if capture.index < 256:
                return 0
            if cycle - capture.closed <= 3:
                value = 2
        return value

    def decide(self, access):
        """Accept or refuse an MBIST_CTRL write over the cycles in which the core can take it."""
        s = access.stim
        low, high = access.arrive_lo, access.arrive_hi
        select = s.data & MBIST_SELECT
        start = bool(s.data & MBIST_START)
        values = set()
        for cycle in range(low, high + 1):
            value = (1, 0, 2)[self.test_running(cycle)]
            if start:
                before, after = self.quiet_log.get(cycle - 1, 0), self.quiet_log.get(cycle, 0)
                quiet = after if before == after else 2
                if cycle in self.arm_cycles:
                    quiet = 0
                value = 0 if 0 in (value, quiet) else 2 if 2 in (value, quiet) else 1
            values.add(value)
        if (start and not select) or (access.error and not access.either):
            values = {0}
        if access.either:
            values.add(2)
        outcome = "accepted" if values == {1} else "refused" if values == {0} else "either"
        self.new_decisions[access.order] = outcome
        strict = Word.strict
        where = "MBIST_CTRL write %d (0x%03x), taken in cycles %d..%d," % (access.order, s.data, low, high)
        if strict and s.faults and outcome != "accepted":
            raise ScenarioError("%s plants faults and is %s" % (where, outcome))
        if outcome == "either":
            if strict and (not s.loose or not start):
                raise ScenarioError("%s may be accepted or refused" % where)
            if strict and any(c in self.arm_cycles for c in range(low, high + 1)):
                raise ScenarioError("%s may be accepted before an ARM in the same window" % where)
        if outcome == "refused":
            self.log.append((high, "memory test start refused" if start else "MBIST_CTRL write refused"))
            return
        if not start:
            self.ctrl_changes.append((low, high, select))
            return

        test = Test(low, high, select, access.order, s.note, maybe=outcome == "either", stale=s.stale)
        if s.stale is not None and (test.maybe or s.faults or set(s.stale) != {m.number for m in MACROS
                                                                                 if select >> m.number & 1}):
            raise ScenarioError("%s: a test under scan_mode needs a certain start, no fault and the last word "
                                "of every selected macro" % where)
        self.log.append((high, "memory test of 0x%02x %s" % (select, "may start" if test.maybe else "starts")))
        learn = self.learn
        if learn is not None and learn.pending:
            if test.maybe and strict:
                raise ScenarioError("%s may or may not cancel the undecided update" % where)
            learn.pending = False
            learn.outcome = "cancelled"
            learn.cancel_lo, learn.cancel_hi = low, high
            self.set_event(LEARN_CANCELLED, high, lo=low)
            for cycle in range(low, min(high + 1, len(self.status))):
                value, unknown = self.status[cycle]
                self.status[cycle] = (value, unknown | 8)

        faults = {}
        for fault in s.faults:
            if not select >> fault.macro & 1 or fault.macro in faults:
                raise ScenarioError("%s: a fault in macro %d, which it does not select or has one already"
                                    % (where, fault.macro))
            if fault.macro in self.open_sessions:
                raise ScenarioError("%s: the session count of macro %d is open" % (where, fault.macro))
            faults[fault.macro] = fault
        first = None
        for macro in MACROS:
            if not select >> macro.number & 1:
                continue
            if test.maybe:
                self.open_sessions.add(macro.number)
            else:
                self.sessions[macro.number] += 1
                test.sessions[macro.number] = self.sessions[macro.number]
            if s.stale is not None:
                result = stale_march(macro, s.stale[macro.number])
                test.results[macro.number] = result
                if result.failure is not None:
                    test.failed |= 1 << macro.number
                    if first is None or result.failure[0] < first[0]:
                        first = (result.failure[0], macro.number)
                # the writes of the test are lost, so the table is left open
                self.set_table(test, macro, [(0, 0)] * macro.words)
                continue
            fault = faults.get(macro.number)
            if fault is None:
                self.set_table(test, macro, [(0, (1 << macro.width) - 1)] * macro.words)
                continue
            test.faults[macro.number] = fault
            result = march(macro, fault, self.table_image(macro, low))
            test.results[macro.number] = result
            index = result.failure[0] if result.failure is not None else len(OPERATIONS)
            if result.uncertain is not None and result.uncertain < index and strict:
                raise ScenarioError("%s: the fault %s may fail at operation %d on contents that the run leaves open"
                                    % (where, fault, result.uncertain))
            if result.failure is not None:
                test.failed |= 1 << macro.number
                if first is None or index < first[0]:
                    first = (index, macro.number)
            self.set_table(test, macro, result.image)
        if first is not None:
            test.first = first
            test.fail_word = test.results[first[1]].fail_word(first[1])
            test.first_offset = MBIST_FIRST_OPERATION + first[0] + 1
        self.tests.append(test)

    def macro_fields(self, number, index):
        """The model's words that make up word `index` of macro `number`, with their bit offsets."""
        if number == 0:
            return [(self.desc[index], 0)]
        if number == 1:
            return [(self.code[index], 0)]
        if number == 3:
            return [(self.capture[index], 0)]
        if number in (4, 6):
            base = 32 * (number == 6)
            channel, slot = index >> 4, index & 15
            return [(self.coef[(channel, base + slot)], 0), (self.coef[(channel, base + 16 + slot)], 32)]
        if number == 5:
            beam, slot = index >> 4, index & 15
            return [(self.steer[(beam, 16 * part + slot)], 16 * part) for part in range(4)]
        return []

    def table_image(self, macro, cycle):
        # The reference delay has no APB window. Its contents are known after a test until the
        # learner writes it again, which it does while the sequence runs.
        if macro.number == 2:
            return list(self.reference_image) if self.reference_image is not None else None
        image = []
        for index in range(macro.words):
            value = known = 0
            for word, shift in self.macro_fields(macro.number, index):
                part, mask = word.read(cycle, cycle)
                value |= (part & mask) << shift
                known |= mask << shift
            image.append((value, known))
        return image

    def set_table(self, test, macro, image):
        if macro.number == 2:
            self.reference_image = None if test.maybe else list(image)
        low, high = test.low + MBIST_ENABLE[0], test.high + MBIST_ENABLE[1]
        for index, (value, known) in enumerate(image):
            for word, shift in self.macro_fields(macro.number, index):
                full = (1 << word.bits) - 1
                part = None if (known >> shift) & full != full else (value >> shift) & full
                change = Change(low, high, part, maybe=test.maybe, source="memory test")
                word.add(change)
                test.changes.append((word, change))

    def cut_test(self, test, cycle):
        """A core reset ends the test and leaves the selected tables undefined."""
        strict = Word.strict
        if strict and test.low - 2 <= cycle <= test.high + MBIST_ENABLE[0] + 1:
            raise ScenarioError("core reset at cycle %d as the memory test starts" % cycle)
        if cycle > test.high + MBIST_ENABLE[1] + 1:
            if strict and cycle <= test.high + MBIST_DONE + 1:
                raise ScenarioError("core reset at cycle %d as the memory test ends" % cycle)
            return
        if strict and cycle >= test.low + MBIST_ENABLE[1] - 1:
            raise ScenarioError("core reset at cycle %d as the memory test ends" % cycle)
        test.cut = cycle
        if test.select >> 2 & 1:
            self.reference_image = None
        for word, change in test.changes:
            change.value = None
            change.hi = max(change.lo, cycle)
            word.cache = None
        self.log.append((cycle, "memory test ended by a core reset"))

    def mbist_series(self):
        """MBIST_CTRL, MBIST_STATUS and MBIST_FAIL in every cycle, with the bits that the cycle of w,
        an open start or a failure in a running test leave open.

        Each alternative is a world (ctrl, done, failed, fail word, test, w, pending), where pending
        holds the changes still to come, each at its own cycle.
        """
        end = self.end_cycle
        idle = (0, 0)
        self.mbist = {name: [idle] * (end + 1) for name in ("ctrl", "status", "fail")}
        events = [(low, high, "ctrl", select, False) for low, high, select in self.ctrl_changes]
        events += [(t.low, t.high, "test", t, t.maybe) for t in self.tests]
        if not events:
            return
        events.sort(key=lambda e: e[0])
        starts = {}
        for event in events:
            starts.setdefault(event[0], []).append(event)
        resets = {}
        for reset in self.core_resets[1:]:
            for cycle in range(reset.assert_cycle, reset.release_cycle + 4):
                resets[cycle] = True
        zero = (0, 0, 0, 0, None, None, (), False)
        worlds = {zero}
        ctrl, status, fail = self.mbist["ctrl"], self.mbist["status"], self.mbist["fail"]
        for cycle in range(events[0][0], end + 1):
            if cycle in resets:
                worlds = {zero}
                continue
            for low, high, kind, payload, maybe in starts.get(cycle, ()):
                forks = set()
                for world in worlds:
                    for w in sorted({low, high}):
                        forks.add(world[:6] + (world[6] + ((w, kind, payload),), world[7]))
                    if maybe:
                        forks.add(world)
                worlds = forks
            values = []
            changed = set()
            for world in worlds:
                select, done, failed, word, test, w, pending, undefined = world
                later = []
                for item in pending:
                    if item[0] == cycle:
                        if item[1] == "ctrl":
                            select = item[2]
                        else:
                            test, w = item[2], cycle
                            select, done, failed, word, undefined = test.select, 0, 0, 0, False
                    else:
                        later.append(item)
                unknown = 0
                busy = 0
                if test is not None:
                    if test.scanned is not None and cycle >= test.scanned:
                        undefined = True
                    if test.cut is not None and cycle >= test.cut:
                        test = w = None
                    elif cycle >= w + MBIST_DONE:
                        done, failed, word = 1, test.failed, test.fail_word
                        test = w = None
                    else:
                        busy = int(w < cycle <= w + MBIST_RUN)
                        if test.first_offset is not None and cycle >= w + test.first_offset:
                            unknown = 1
                if undefined:
                    unknown = 2
                changed.add((select, done, failed, word, test, w, tuple(later), undefined))
                values.append((select, busy | done << 1 | int(failed != 0) << 2 | failed << 8, word, unknown))
            worlds = changed
            first = values[0]
            differ = [0, 0, 0]
            for value in values:
                for n in range(3):
                    differ[n] |= value[n] ^ first[n]
                if value[3]:
                    differ[1] |= 0x7F04 if value[3] == 1 else 0x7F07
                    differ[2] |= 0xFFFFFFFF
            ctrl[cycle] = (first[0], differ[0])
            status[cycle] = (first[1], differ[1])
            fail[cycle] = (first[2], differ[2])

    def fault_lines(self):
        lines = []
        for test in self.tests:
            for number, fault in sorted(test.faults.items()):
                lines.append(fault.line(test.sessions[number]))
        return lines

    # checks after the run

    def check_commands(self):
        for act in self.commands:
            if act > self.end_cycle:
                raise ScenarioError("command at cycle %d acts after the end" % act)

    def window_value(self, series, lo, hi, bits, margin=4):
        """Value of a per-cycle (value, unknown bits) series and the bits that hold over [lo, hi]."""
        lo = max(lo - margin, 0)
        hi = min(hi + margin, len(series) - 1)
        value = series[lo][0]
        known = (1 << bits) - 1
        for cycle in range(lo, hi + 1):
            other, unknown = series[cycle]
            known &= ~unknown & ~(other ^ value)
        return value, known

    def local_window(self, lo, hi):
        lo, hi = max(lo - 4, 0), hi + 4
        first = self.local(lo)
        differ = 0
        for cycle in range(lo, hi + 1):
            differ |= self.local(cycle) ^ first
        return first, TIME_MASK & ~differ

    def evaluate_reads(self):
        hold = (0, 0xFFFFFFFF)
        time_high = (0, 0xFFFF)
        core_resets = sorted(self.core_resets[1:], key=lambda r: r.assert_ns)
        reset_index = 0
        previous = None
        # an MBIST_CTRL write is taken before any later access reaches the core
        ctrl_taken = -1
        for access in self.apb:
            s, target = access.stim, access.target
            while reset_index < len(core_resets) and core_resets[reset_index].assert_ns < access.start_hi:
                reset = core_resets[reset_index]
                reset_index += 1
                settled = (previous is None or reset.assert_ns > previous.end_hi) and reset.assert_ns < access.start_lo
                hold = (0, 0xFFFFFFFF) if settled else (0, 0)
                time_high = (0, 0xFFFF) if settled else (0, 0)
            previous = access
            s.slverr = int(access.error)
            s.either = int(access.either)
            s.cycles = access.cycles
            if s.kind == APB_WRITE:
                if target.kind == "mbist_ctrl":
                    ctrl_taken = max(ctrl_taken, access.arrive_hi)
                continue
            lo, hi = access.perform_lo, access.perform_hi
            value, mask = 0, 0xFFFFFFFF
            kind = target.kind
            if kind == "const":
                value = ID_VALUE
            elif kind == "position":
                value = self.strap
            elif kind == "reg":
                value, mask = self.regs[target.key].read(lo, hi, access.order)
            elif kind == "events":
                value = mask = 0
                for bit, word in enumerate(self.events):
                    bit_value, bit_mask = word.read(lo, hi, access.order)
                    value |= bit_value << bit
                    mask |= bit_mask << bit
                mask |= 0xFFFFFFFF & ~EVENT_BITS
            elif kind == "status":
                value, known = self.window_value(self.status, lo, hi, 4)
                mask = 0xFFFFFFF0 | known
            elif kind == "desc_index":
                value, known = self.window_value(self.desc_index, lo, hi, 8)
                mask = 0xFFFFFF00 | known
            elif kind in ("mbist_ctrl", "mbist_status", "mbist_fail"):
                value, mask = self.window_value(self.mbist[kind[6:]], max(lo, ctrl_taken + 5), max(hi, ctrl_taken + 5),
                                                32, 0 if s.exact else 4)
            elif kind == "time_lo":
                time, known = self.local_window(lo, hi)
                value, mask = time & 0xFFFFFFFF, known & 0xFFFFFFFF
                time_high = (time >> 32, known >> 32)
            elif kind == "time_hi":
                value, mask = time_high[0], time_high[1] | 0xFFFF0000
            elif kind == "desc_lo":
                word, known = self.desc[target.key].read(lo, hi, access.order)
                value, mask = word & 0xFFFFFFFF, known & 0xFFFFFFFF
                hold = (word >> 32, known >> 32)
            elif kind == "desc_hi":
                value, mask = hold
            elif kind == "code":
                value, mask = self.code[target.key].read(lo, hi, access.order)
            elif kind == "steer":
                value, mask = self.steer[target.key].read(lo, hi, access.order)
                mask |= 0xFFFF0000
            elif kind == "coef":
                value, mask = self.coef[target.key].read(lo, hi, access.order)
            elif kind == "capture":
                value, mask = self.capture[target.key].read(lo, hi, access.order)
            # an access that may end in error compares data only when it completes, and then the
            # window, which spans the reset, already masks what the reset leaves open
            if access.error and not access.either:
                value, mask = 0, 0
            if access.error or access.either:
                # a read that the memory test refuses leaves the held high word as it was
                if kind == "desc_lo" and access.outcome != "refused in a memory test":
                    hold = (0, 0)
                if kind == "time_lo":
                    time_high = (0, 0)
            s.data, s.mask = value & mask, mask

    def check_bench_rules(self):
        """Records other than APB must not meet a long-running access, and END must find APB idle."""
        seen = []
        accesses = {id(a.stim): a for a in self.apb}
        for s in self.stims:
            if s.kind in (APB_WRITE, APB_READ):
                seen.append(accesses[id(s)])
                continue
            if s.kind in (SET_TIME, STRAP):
                continue
            at = s.cycle * CORE_PERIOD_NS
            open_accesses = [a for a in seen if a.end_hi > at]
            if s.kind == END and open_accesses:
                raise ScenarioError("END at cycle %d while APB access %d can still run" % (s.cycle, open_accesses[0].order))
            if len(open_accesses) > 1:
                raise ScenarioError("record at cycle %d meets %d queued APB accesses" % (s.cycle, len(open_accesses)))
            if open_accesses and at > open_accesses[0].start_lo + 190 * CORE_PERIOD_NS:
                raise ScenarioError("record at cycle %d meets APB access %d started at %.0f ns"
                                    % (s.cycle, open_accesses[0].order, open_accesses[0].start_lo))
        for a in self.apb:
            if a.end_hi - a.start_hi > 2900 * CORE_PERIOD_NS:
                raise ScenarioError("APB access %d can run past the testbench watchdog" % a.order)

    # outputs

    def expected(self):
        """Expected records: EXACT for nonzero cycles, ZERO_RUN for valid zero runs."""
        records = []
        run_start = None
        run_tag = 0
        end = self.end_cycle
        for cycle in range(end + 1):
            entry = self.out[cycle]
            zero = entry is not None and not any(entry[1])
            if run_start is not None and not zero:
                records.append(encode_expect(run_start, ZERO_RUN, (cycle - run_start) << 32 | run_tag))
                run_start = None
            if entry is None:
                continue
            tag, samples = entry
            if zero:
                if run_start is None:
                    run_start, run_tag = cycle, tag
                continue
            payload = 0
            for stream in range(4):
                i, q = samples[2 * stream], samples[2 * stream + 1]
                payload |= (1 << 36 | tag << 32 | (q & 0xFFFF) << 16 | (i & 0xFFFF)) << (37 * stream)
            records.append(encode_expect(cycle, EXACT, payload))
        if run_start is not None:
            records.append(encode_expect(run_start, ZERO_RUN, (end + 1 - run_start) << 32 | run_tag))
        records.append(encode_expect(0, 0, 0))
        return records

    def check_records(self):
        """CHECK records around every core reset after the first."""
        records = []
        for start, stop in self.check_off:
            records.append(Stim(start, CHECK, 0, "core reset"))
            records.append(Stim(stop, CHECK, 1, "core reset"))
        return records

    def figures(self):
        valid = [c for c in range(self.end_cycle + 1) if self.out[c] is not None]
        nonzero = sum(1 for c in valid for k in range(4) if any(self.out[c][1][2 * k:2 * k + 2]))
        figures = {
            "cycles": self.end_cycle + 1,
            "pulses": len(self.pulses),
            "valid_cycles": len(valid),
            "nonzero_samples": nonzero,
            "cordic_saturations": self.cordic.saturations,
            "output_saturations": self.output_saturations,
            "apb_accesses": len(self.apb),
            "apb_errors": sum(1 for a in self.apb if a.error and not a.either),
            "apb_either": sum(1 for a in self.apb if a.either),
            "apb_timeouts": sum(1 for a in self.apb if a.outcome == "timeout"),
        }
        if valid:
            span = valid[-1] - valid[0] + 1
            figures["samples_per_cycle"] = round(4 * len(valid) / span, 4)
        if self.marks:
            figures["start_latency_cycles"] = self.start_latency()
        figures["sync_passthrough_cycles"] = 2
        return figures

    def start_latency(self):
        """The testbench's latency measurement, done on the model's own outputs."""
        latencies = set()
        for start in self.marks:
            for slot in range(16):
                match = start + ((slot - start) & 15)
                cycle = self.cycle_of(match)
                for stream in range(4):
                    probe = cycle
                    while probe <= self.end_cycle:
                        entry = self.out[probe]
                        if entry is not None and entry[0] == slot and any(entry[1][2 * stream:2 * stream + 2]):
                            break
                        probe += 1
                    else:
                        raise ScenarioError("no first sample for start %d, stream %d, slot %d" % (start, stream, slot))
                    latencies.add(probe - cycle)
        if len(latencies) != 1:
            raise ScenarioError("start latency differs between elements: %s" % sorted(latencies))
        return latencies.pop()
