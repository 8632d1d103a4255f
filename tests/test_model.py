"""Unit tests of the reference model in model/."""

import cmath
import math
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import gen_tile_vectors  # noqa: E402
import gen_vectors  # noqa: E402
import wfg_model as m  # noqa: E402
import scenarios  # noqa: E402
from scenarios import Builder, q14  # noqa: E402


def test_round_half_away_from_zero():
    assert [m.round_shift(v, 2) for v in (2, 6, -2, -6, 1, -1, 3, -3)] == [1, 2, -1, -2, 0, 0, 1, -1]
    assert m.round_shift(1 << 13, 14) == 1
    assert m.round_shift(-(1 << 13), 14) == -1
    assert m.sat(40000, 16) == 32767 and m.sat(-40000, 16) == -32768
    assert m.sat40(1 << 45) == (1 << 39) - 1


def test_complex_multiply_extremes():
    assert m.complex_round(12345, -321, 16384, 0) == (12345, -321)
    assert m.complex_round(20000, 0, -32768, 0) == (-32768, 0)
    assert m.complex_round(-32768, -32768, 32767, 32767) == (0, -32768)
    assert m.complex_round(3, 0, 8192, 0) == (2, 0)


def test_cordic_table_gain_and_latency():
    cordic = m.Cordic(16)
    assert cordic.atan[0] == 131072 and cordic.atan[1] == 77376
    assert cordic.latency == 19
    assert math.floor(32767 / cordic.gain) == 19897
    assert m.Cordic(13).latency == 18 and m.Cordic(18).latency == 20


@pytest.mark.parametrize("iterations", [13, 16, 18])
def test_cordic_tracks_the_ideal_rotation(iterations):
    cordic = m.Cordic(iterations)
    worst = 0.0
    for theta in range(0, 1 << 18, 997):
        x, y = cordic.rotate(12000, theta)
        ideal = 12000 * cordic.gain * cmath.exp(2j * math.pi * theta / (1 << 18))
        worst = max(worst, abs(complex(x, y) - ideal))
    assert worst < 2.0 + 12000 * cordic.gain * 2.0 ** (1 - iterations) * 4


def test_cordic_saturates_at_full_scale():
    x, y = m.Cordic(16).rotate(32767, 0)
    assert x == 32767 and abs(y) <= 1
    x, y = m.Cordic(16).rotate(19897, 2 << 16)
    assert x in (-32767, -32766) and abs(y) <= 1


def test_lfsr_polynomial():
    assert m.lfsr_step(1) == 0x80200003
    assert m.lfsr_step(0x80200003) == 0x40100001 ^ 0x80200003
    state, seen = 0xACE1, set()
    for _ in range(1000):
        seen.add(state)
        state = m.lfsr_step(state)
    assert len(seen) == 1000


def test_descriptor_fields():
    desc = m.Descriptor(interval=0x7FFFFF, bauds=0x7FF, baud_len=4096, code_kind=3, code_addr=0xAB,
                        channel=2, beam=9, learn=True, last=False)
    word = desc.pack()
    assert word & 0x7FFFFF == 0x7FFFFF
    assert word >> 23 & 0x7FF == 0x7FF
    assert word >> 34 & 0xFFF == 4095
    assert word >> 46 & 3 == 3 and word >> 48 & 0xFF == 0xAB
    assert word >> 56 & 3 == 2 and word >> 58 & 0xF == 9 and word >> 62 == 1
    assert m.Descriptor.unpack(word) == desc
    assert m.Descriptor(interval=5).period == 32


def test_word_orders_apb_and_core_changes():
    word = m.Word("w", 0)
    word.add(m.Change(100, 140, 5, order=1))
    word.add(m.Change(150, 150, 7))
    assert word.read(200, 240, order=2) == (7, 0xFFFFFFFF)
    assert word.read(120, 160, order=2)[1] == 0xFFFFFFFF & ~(5 ^ 7)
    assert word.use(160, 170) == 7
    with pytest.raises(m.ScenarioError):
        word.use(130, 131)
    word.add(m.Change(300, 340, 9, order=3, maybe=True))
    assert word.read(400, 420, order=4)[1] == 0xFFFFFFFF & ~(7 ^ 9)


def test_decode_map():
    assert m.decode(0x0000, True).error
    assert m.decode(0x0054, False).kind == "unmapped"
    assert m.decode(0x0048, True).kind == "mbist_ctrl" and not m.decode(0x0048, True).error
    assert m.decode(0x004C, True).error and m.decode(0x0050, True).error
    assert m.decode(0x1000, False).window and m.decode(0x5000, True).window and not m.decode(0x0048, True).window
    assert m.decode(0x17FC, True).kind == "desc_hi"
    assert m.decode(0x3FFC, False).key == (15, 63)
    assert m.decode(0x43FC, False).key == (3, 63)
    assert m.decode(0x5000, True).error
    assert m.decode(0x5000, False).table == "capture"


def small_run(strap=1, halt_after=200, learn=None):
    b = Builder("unit", "unit", strap=strap, time0=(1 << 48) - 9000, seed=5)
    b.reg("ENV_STEP", 4000)
    b.reg("FREQ0", 0x01234567)
    b.steering(0, [1000 * e for e in range(64)])
    b.coefficients(0, [q14(1.0)] * 64)
    b.descriptor(0, m.Descriptor(interval=300, bauds=4, baud_len=50, learn=learn is not None, last=True))
    if learn is not None:
        b.reg("LEARN_CTRL", learn[0] | 12 << 8)
        b.reg("LB_DELAY", learn[1])
        b.settle(4)
        b.loopback(learn[0], learn[1], learn[2])
    start = b.arm(40)
    b.at(b.cycle_of(start) + halt_after)
    b.command(m.HALT, b.now)
    b.wait(300)
    b.end()
    return b, start, m.Instance(b.stims).run()


def test_first_sample_latency_and_halt():
    b, start, instance = small_run(halt_after=250)
    first = b.cycle_of(start)
    valid = [c for c in range(instance.end_cycle + 1) if instance.out[c] is not None]
    assert valid[0] == first + instance.latency
    assert instance.out[valid[0]][0] == start & 15
    assert valid[-1] == first + 250 + instance.latency - 1
    assert any(instance.out[first + instance.latency][1])
    assert not any(instance.out[first + 220 + instance.latency][1])


def test_learner_keeps_a_matched_coefficient_and_moves_a_wrong_one():
    _, start, instance = small_run(halt_after=250, learn=(7, 40, 1.0))
    (learn,) = instance.learns
    # one pair in each frame whose slot 7 lies in the 200-cycle pulse
    first = start + ((7 - start) & 15)
    pairs = len(range(first, start + 200, 16))
    assert learn.outcome == "done" and learn.pairs == pairs and learn.new_coef == q14(1.0)
    _, _, instance = small_run(halt_after=250, learn=(7, 40, 0.5))
    (learn,) = instance.learns
    new = complex(*m.unpack_iq(learn.new_coef))
    assert new.real > 16384 and abs(new.imag) < 64


def test_generator_is_deterministic(tmp_path):
    first, second = tmp_path / "a", tmp_path / "b"
    first.mkdir()
    second.mkdir()
    gen_vectors.generate("reset_cdc", str(first), 16, quiet=True)
    gen_vectors.generate("reset_cdc", str(second), 16, quiet=True)
    for name in ("reset_cdc.stim", "reset_cdc.exp", "reset_cdc.json"):
        assert (first / name).read_bytes() == (second / name).read_bytes()
    lines = (first / "reset_cdc.stim").read_text().split()
    assert all(len(line) == 32 for line in lines) and lines[-1][8:10] == "0f"


def test_bridge_takes_its_first_access_at_the_fifth_edge_after_an_apb_reset():
    b = Builder("unit", "unit", seed=5)
    reads = scenarios.apb_resets_in_core_reset(b)
    b.settle(8)
    b.end()
    m.Instance(b.stims).run()
    assert [read.cycles for read in reads] == [5, 4, 3, 2, 2]
    assert all(read.slverr for read in reads)


def test_apb_reset_next_to_a_clock_edge_is_refused():
    with pytest.raises(m.ScenarioError):
        m.apb_edge_after(m.APB_PHASE_NS + 3 * m.APB_PERIOD_NS - 0.5)
    assert m.apb_edge_after(m.APB_PHASE_NS + 3 * m.APB_PERIOD_NS - 5.0) == m.APB_PHASE_NS + 3 * m.APB_PERIOD_NS


def test_tile_sends_cleared_words_until_the_first_valid_sample_after_a_reset():
    tile = gen_tile_vectors.Tile(18)
    case = gen_tile_vectors.Case("unit", "unit", 3)
    case.add(20000)
    case.reset(3)
    case.idle(10)
    case.add(20000)
    case.pad(30)
    lines, figures = tile.expected(case)
    entry = len(case.samples) - 31
    for cycle in range(11, entry + tile.sample_lag):
        flags, valid, tag = int(lines[cycle][0], 16), lines[cycle][1], lines[cycle][2]
        assert flags & gen_tile_vectors.CHECK_TAG and valid == "0" and tag == "0"
    assert lines[entry + tile.sample_lag][1] == "1"
    assert figures["cleared_words"] == entry + tile.sample_lag - 11


def jump_after_halt(frames, delay, length, element, pair, offset):
    pulse = scenarios.JumpPulse(element, delay, length, frames, offset, pair)
    b = scenarios.learn_jump_series("unit", "unit", strap=1, time0=0x0000_2718_2818_2845, seed=7, pulses=[pulse])
    gen_vectors.JumpingInstance(b.stims).run()


def test_jumps_after_halt_that_no_learner_can_follow_are_refused():
    # ahead by two frames with X = 16: a sample then pairs with a reference still in the tiles
    with pytest.raises(m.ScenarioError, match="reference"):
        jump_after_halt(2, 16, 48, 15, 0, 0)
    # back by two frames with X = 4064: a pair then needs a reference older than the line keeps
    with pytest.raises(m.ScenarioError, match="reference"):
        jump_after_halt(-2, 4064, 96, 0, 1, 1)
    jump_after_halt(1, 40, 64, 4, 1, 0)


def learned_pulse_with_jump(cycles, offset, pair, element=4, length=64, sample=None):
    """One learned pulse, HALTed inside, with one jump of `cycles`.

    With `sample`, the loopback model stops at the jump, and one loopback sample of our own comes
    after it in the cycle of local time S + L + X + `sample`.
    """
    def traffic(b, pulse):
        jump = pulse["first_jump"]
        b.loopback(element, 40, 0, enable=False, at=jump)
        opened = pulse["start"] + scenarios.LATENCY + 40
        b.raw_loopback(jump + ((opened + sample - b.local(jump)) & m.TIME_MASK), 1200, -800)

    scenarios.configure(18)
    pulse = scenarios.JumpPulse(element, 40, length, 0, offset, pair, cycles=cycles,
                                traffic=None if sample is None else traffic)
    b = scenarios.learn_jump_series("unit", "unit", strap=1, time0=0x0000_2718_2818_2845, seed=7, pulses=[pulse])
    return gen_vectors.JumpingInstance(b.stims).run()


def test_jumps_by_part_of_a_frame_with_the_loopback_quiet_are_allowed():
    # after the last pair, where the loopback model sends nothing more
    assert learned_pulse_with_jump(-18, 1, -1).learns[0].outcome == "done"
    assert learned_pulse_with_jump(13, 2, -1).learns[0].outcome == "done"
    # around a pair, with the loopback model stopped at the jump, and around U
    assert learned_pulse_with_jump(-3, -5, 2, sample=64).learns[0].pairs == 2
    assert learned_pulse_with_jump(-8, -6, None).learns[0].outcome == "done"
    assert learned_pulse_with_jump(24, 20, None).learns[0].outcome == "done"


def test_loopback_sample_in_the_window_span_after_a_jump_by_part_of_a_frame_is_refused():
    with pytest.raises(m.ScenarioError, match="window's span after the jump by -18 cycles"):
        learned_pulse_with_jump(-18, 1, -1, sample=63)
    with pytest.raises(m.ScenarioError, match="window's span after the jump by \\+5 cycles"):
        learned_pulse_with_jump(5, -3, 2, sample=50)
    # the loopback model left on sends pairs 2 and 3 after the jump
    with pytest.raises(m.ScenarioError, match="window's span after the jump by \\+24 cycles"):
        learned_pulse_with_jump(24, 0, 1)

    # the first local time after the span
    assert learned_pulse_with_jump(-18, 1, -1, sample=64).learns[0].outcome == "done"


def test_whole_frame_jumps_with_loopback_samples_after_them_are_allowed():
    assert learned_pulse_with_jump(-16, 1, -1, sample=63).learns[0].outcome == "done"
    assert learned_pulse_with_jump(32, 0, 1).learns[0].pairs == 2
    assert learned_pulse_with_jump(-16, -6, None).learns[0].outcome == "done"


def test_learned_pulse_without_a_sample_of_its_element_sets_learn_done():
    instance = learned_pulse_with_jump(-16, -8, None, element=9, length=5)
    (learn,) = instance.learns
    assert learn.outcome == "no coefficient captured" and learn.pairs == 0
    assert (learn.update_cycle + 16, "LEARN_DONE") in instance.log


def test_joined_parts_run_as_they_do_alone():
    def part(strap):
        pulse = scenarios.JumpPulse(4 + strap, 40, 64, 0, 1, -1, cycles=-18)
        return scenarios.learn_jump_series("part%d" % strap, "unit", strap=strap, time0=0x0000_2718_2818_2845 + strap,
                                           seed=7, pulses=[pulse])

    scenarios.configure(18)
    parts = [lambda: part(1), lambda: part(3), lambda: part(0)]
    b = scenarios.joined("unit", "unit", parts)
    joined = gen_vectors.JumpingInstance(b.stims).run()
    offsets = [int(text.split("from cycle ")[1].split()[0]) for _, text in sorted(b.timeline) if text.startswith("part ")]
    assert len(offsets) == 3 and len(joined.learns) == 3
    for number, make in enumerate(parts):
        alone = gen_vectors.JumpingInstance(make().stims).run()
        offset = offsets[number]
        assert joined.out[offset:offset + alone.end_cycle + 1] == alone.out[:alone.end_cycle + 1]
        assert joined.learns[number].new_coef == alone.learns[0].new_coef is not None
        until = offsets[number + 1] if number < 2 else joined.end_cycle
        reads = [(s.data, s.mask, s.slverr) for s in joined.stims
                 if s.kind == m.APB_READ and offset <= s.cycle < until]
        assert reads == [(s.data, s.mask, s.slverr) for s in alone.stims if s.kind == m.APB_READ]

    # the strap may change only while the core reset is held
    (strap,) = [s for s in b.stims if s.kind == m.STRAP and s.cycle == offsets[2]]
    strap.cycle += 40
    with pytest.raises(m.ScenarioError, match="strap changes"):
        gen_vectors.JumpingInstance(b.stims).run()


def planned_pulse(plan, element=5, delay=200, length=64, loopback=True):
    scenarios.configure(18)
    pulse = scenarios.PlannedPulse(element, plan, delay=delay, length=length, loopback=loopback)
    b = scenarios.planned_series("unit", "unit", strap=1, time0=0x0000_1414_2135_6237, seed=9, pulses=[pulse])
    return b, gen_vectors.JumpingInstance(b.stims).run()


def read_noted(b, note):
    (read,) = [s for s in b.stims if s.kind == m.APB_READ and s.note == note]
    return read.data, read.mask


def test_coefficient_write_is_judged_by_the_local_time_of_the_cycle_that_performs_it():
    # before U, then a jump over U: cancelled at once, with STATUS no longer pending before U
    b, instance = planned_pulse(scenarios.write_plan((("write", -160, None), ("jump", -60, 5))))
    (learn,) = instance.learns
    assert learn.outcome == "cancelled"
    assert read_noted(b, "events of learned pulse 0") == (1 << m.LEARN_CANCELLED, 0xFFFFFFFF)
    value, unknown = instance.status[learn.update_cycle - 80]
    assert not value & 8 and not unknown & 8

    # before U, then ABORT before U: the cancel came first, so ABORT sets nothing
    b, instance = planned_pulse(scenarios.write_plan((("write", -160, None), ("abort", -80, None))))
    assert instance.learns[0].outcome == "cancelled"
    assert read_noted(b, "events of learned pulse 0") == (1 << m.LEARN_CANCELLED, 0xFFFFFFFF)

    # past U after a jump over it: the update stays pending, and is cancelled when U comes back
    b, instance = planned_pulse(scenarios.write_plan((("jump", -60, 5), ("write", -40, None))))
    assert instance.learns[0].outcome == "pending"
    assert read_noted(b, "status after learned pulse 0") == (8, 0xFFFFFFFF)
    b, instance = planned_pulse(scenarios.write_plan((("jump", -60, 5), ("write", -40, None), ("return", 0, 0))))
    assert instance.learns[0].outcome == "cancelled"
    (returned,) = [cycle for cycle, text in b.timeline if text.startswith("jump back onto U")]
    assert (returned, "LEARN_CANCELLED") in instance.log

    # a write that may be performed at U, one that a jump may put before or past U, and ABORT where a
    # write may cancel first
    with pytest.raises(m.ScenarioError, match="meets the learner's update"):
        planned_pulse(scenarios.write_plan((("write", -6, None),)))
    with pytest.raises(m.ScenarioError, match="before, at or past U"):
        planned_pulse(scenarios.write_plan((("write", -70, None), ("jump", -65, 5))))
    with pytest.raises(m.ScenarioError, match="may cancel the update first"):
        planned_pulse(scenarios.write_plan((("write", -160, None), ("abort", -154, None))))


@pytest.mark.parametrize("at, step", [(30, -16), (30, 16), (104, 16), (100, 32)])
def test_capture_opens_in_the_first_cycle_of_local_time_s_plus_l_plus_x_or_later(at, step):
    b, instance = planned_pulse(scenarios.capture_plan(at, step), delay=100, length=16, loopback=False)
    (learn,) = instance.learns
    opened = (learn.start + instance.latency + learn.delay) & m.TIME_MASK
    first = min(cycle for cycle in instance.lb_raw
                if ((instance.local(cycle) - opened) & m.TIME_MASK) < m.HALF_TIME)
    assert [change.lo for change in instance.capture[0].changes if change.source == "capture"] == [first]
    assert [change.lo for change in instance.capture[1].changes if change.source == "capture"] == [first + 1]


def test_update_write_held_back_by_the_last_pairs_products():
    # the jump lands on U one cycle after the last pair's loopback sample, so the write comes 13 cycles later
    b, instance = planned_pulse(scenarios.held_plan("read", 3), element=11, delay=40)
    (learn,) = instance.learns
    value, mask = read_noted(b, "coefficient read performed from U + 3 on")
    assert mask != 0xFFFFFFFF and (q14(1.0) ^ learn.new_coef) & mask == 0
    (landed,) = [cycle for cycle, text in b.timeline if text.startswith("jump +16 onto U")]
    word = instance.coef[(0, 11)]
    assert [(c.lo, c.hi) for c in word.changes if c.order is None] == [(landed, landed + 13)]
    assert word.read(landed + 14, landed + 20) == (learn.new_coef, 0xFFFFFFFF)

    # an APB write performed while the write waits stands
    b, _ = planned_pulse(scenarios.held_plan("write", 3), element=11, delay=40)
    assert read_noted(b, "learned coefficient of pulse 0") == (q14(complex(-0.4, 0.65)), 0xFFFFFFFF)

    # a core reset while the write waits may lose it
    b, instance = planned_pulse(scenarios.held_plan("core", 3, 4100), element=11, delay=40)
    value, mask = read_noted(b, "after the core reset: old or new")
    assert mask != 0xFFFFFFFF and (q14(1.0) ^ instance.learns[0].new_coef) & mask == 0

    # U 13 cycles after the last pair's sample: the write follows U at once
    _, instance = planned_pulse(scenarios.held_plan(jump=False), element=15, delay=40)
    (learn,) = instance.learns
    assert [(c.lo, c.hi) for c in instance.coef[(0, 15)].changes if c.order is None] == [(learn.update_cycle,) * 2]


# memory test

def known(macro, value=0):
    return [(value, (1 << macro.width) - 1)] * macro.words


@pytest.mark.parametrize("fault, element, background, address", [
    (m.Fault(0, "sa0", 200, 63), 2, 0, 200),
    (m.Fault(0, "sa1", 200, 63), 1, 0, 200),
    (m.Fault(1, "tf_up", 17, 31), 2, 0, 17),
    (m.Fault(1, "tf_down", 17, 31), 3, 0, 17),
    (m.Fault(5, "af", 66, 0, 130, 0), 1, 0, 130),
    (m.Fault(5, "af", 130, 0, 66, 0), 1, 0, 130),
    (m.Fault(4, "cf", 12, 7, 50, 56), 3, 0, 12),
    (m.Fault(4, "cf", 50, 7, 12, 56), 1, 0, 50),
    (m.Fault(6, "bm", bit=33), 6, 1, 1),
    (m.Fault(3, "bm", bit=0), 6, 1, 0),
    (m.Fault(6, "sa1", 63, 0), 1, 0, 63),
])
def test_march_reports_each_fault_kind_at_its_element(fault, element, background, address):
    macro = m.MACROS[fault.macro]
    result = m.march(macro, fault, known(macro))
    index, operation = result.failure
    assert (operation.element, operation.background, operation.address) == (element, background, address)
    assert result.uncertain is None and not m.OPERATIONS[index].write
    word = result.fail_word(fault.macro)
    assert word == address | fault.macro << 8 | element << 11 | background << 14 | 1 << 31


def test_march_sequence_and_good_memories():
    assert len(m.OPERATIONS) == 5632
    assert sum(1 for op in m.OPERATIONS if op.element < 6) == 2 * 10 * 256
    assert [op.address for op in m.OPERATIONS if op.element == 3 and op.background == 0][:4] == [255, 255, 254, 254]
    assert m.checkerboard(0, 32) == 0xAAAAAAAA and m.checkerboard(3, 64) == 0x5555555555555555
    for macro in m.MACROS:
        result = m.march(macro)
        assert result.failure is None and result.uncertain is None
        assert result.image == known(macro)

    # A fault outside the 64 words that a small macro's collar serves is refused, and a transition
    # to 0 met on unknown contents leaves the first failure open.
    with pytest.raises(m.ScenarioError):
        m.march(m.MACROS[4], m.Fault(4, "sa1", 64, 0))
    result = m.march(m.MACROS[0], m.Fault(0, "tf_down", 5, 3))
    assert result.uncertain < result.failure[0]
    assert m.Fault(5, "cf", 12, 7, 250, 56).line(8) == "u_steer_ram 8 cf 12 7 250 56"


def memory_run(faults=(), select=m.ALL_MACROS, pulse=False, scan=False):
    b = Builder("unit", "unit", strap=1, time0=0x0000_0000_1000_0000, seed=5)
    b.coefficients(0, [q14(0.5)] * 64)
    b.steering(0, [1000 * e for e in range(64)])
    b.descriptor(0, m.Descriptor(interval=300, bauds=4, baud_len=50, last=True))
    if pulse:
        start = b.arm(40)
        b.command(m.HALT, b.cycle_of(start) + 100)
        b.at(b.cycle_of(start) + 60)
    b.settle(4)
    if scan:
        b.stims.append(m.Stim(b.now, m.SCAN_MODE, 1))
        b.wait(20)
    request = scenarios.mbist_start(b, select, "start", faults=faults)
    if scan:
        b.stims.append(m.Stim(b.now + 40, m.SCAN_MODE, 0))
    b.at(request + 300)
    b.read(m.coef_address(0, 3), "table during the test")
    b.settle(4)
    b.reg("START_TIME_LO", b.local(b.now + 200))
    arm = b.settle(4) + 8
    b.command(m.ARM, arm, "ARM during the test")
    b.command(m.HALT, arm + 300, "HALT")
    scenarios.mbist_finish(b, request, "results")
    b.read_reg("MBIST_CTRL", "select")
    b.read_reg("EVENTS", "events")
    b.read(m.coef_address(0, 3), "table after the test")
    b.end()
    return b, m.Instance(b.stims).run()


def test_memory_test_registers_and_first_failure():
    b, instance = memory_run([m.Fault(0, "sa1", 10, 4), m.Fault(3, "sa1", 10, 30), m.Fault(6, "sa0", 3, 2)])
    (test,) = instance.tests
    assert test.failed == 0x49 and test.sessions == {n: 1 for n in range(7)}
    # sa1 at address 10 fails element 1 in macros 0 and 3 in the same cycle, so macro 0 is recorded
    status, fail = [(s.data, s.mask) for s in b.stims if s.note == "results"]
    assert fail == (0x80000000 | 1 << 11 | 10, 0xFFFFFFFF)
    assert status == (0x4906, 0xFFFFFFFF)
    assert read_noted(b, "select") == (0x7F, 0xFFFFFFFF)
    assert read_noted(b, "events") == (1 << m.ARM_REFUSED, 0xFFFFFFFF)
    (during,) = [s for s in b.stims if s.note == "table during the test"]
    assert during.slverr and not during.either
    assert read_noted(b, "table after the test") == (0, 0xFFFFFFFF)
    assert instance.fault_lines() == ["u_desc_ram 1 sa1 10 4 0 0", "u_capture_ram 1 sa1 10 30 0 0",
                                      "u_coef_ram1 1 sa0 3 2 0 0"]
    assert not instance.pulses


def test_memory_test_start_conditions():
    # refused during a pulse and in scan mode: no test, the table stays and the ARM arms
    for options in ({"pulse": True}, {"scan": True}):
        b, instance = memory_run(**options)
        (start,) = [s for s in b.stims if s.note == "start"]
        assert start.slverr and not instance.tests
        assert read_noted(b, "table after the test") == (q14(0.5), 0xFFFFFFFF)
        assert read_noted(b, "select") == (0, 0xFFFFFFFF)

    # a start right after HALT may find the feeder still reading, which a plain start must not meet
    b = Builder("unit", "unit", strap=1, time0=0x0000_0000_1000_0000, seed=5)
    b.coefficients(0, [q14(0.5)] * 64)
    b.steering(0, [1000 * e for e in range(64)])
    b.descriptor(0, m.Descriptor(interval=300, bauds=4, baud_len=50, last=True))
    start = b.arm(40)
    b.command(m.HALT, b.cycle_of(start) + 201)
    scenarios.mbist_start(b, 0x10, "start", at=b.cycle_of(start) + 201)
    b.end(6000)
    with pytest.raises(m.ScenarioError, match="may be accepted or refused"):
        m.Instance(b.stims).run()

    # faults planted for a start that is refused
    with pytest.raises(m.ScenarioError, match="plants faults"):
        memory_run([m.Fault(0, "sa1", 10, 4)], pulse=True)


def test_core_takes_an_access_two_edges_after_the_first_edge_behind_its_request():
    period = m.CORE_PERIOD_NS
    assert m.exact_take(100 * period + 2.0 - m.APB_PERIOD_NS) == 103
    assert m.exact_take(100 * period - 0.05 - m.APB_PERIOD_NS) is None
    assert m.exact_take(100 * period + 0.05 - m.APB_PERIOD_NS) is None


def test_memory_test_length_seen_at_the_ports():
    b = Builder("unit", "unit", strap=1, time0=0x0000_0000_1000_0000, seed=5)
    scenarios.mbist_length(b, 0x01, busy=True)
    scenarios.mbist_length(b, 0x01, busy=False)
    b.end()
    instance = m.Instance(b.stims).run()
    assert all(test.low == test.high for test in instance.tests) and len(instance.tests) == 2

    # BUSY in the read before the fall and DONE from w + 5,640, with both bits compared
    reads = [s for s in b.stims if s.exact and s.kind == m.APB_READ]
    assert [(s.data & 3, s.mask & 3) for s in reads] == [(1, 3), (2, 3)]
    assert read_noted(b, "ARM_REFUSED set by the ARM at w + 5639") == (1 << m.ARM_REFUSED, 0xFFFFFFFF)
    assert read_noted(b, "no ARM_REFUSED") == (0, 0xFFFFFFFF)
    last, = [test.low for test in instance.tests[1:]]
    assert (last + m.MBIST_DONE, "ARM") in instance.log

    # an exact read that a clk_core edge meets is refused
    b = Builder("unit", "unit", seed=5)
    b.settle(8)
    cycle = next(c for c in range(b.now, b.now + 20000)
                 if m.exact_take(m.apb_edge(c * m.CORE_PERIOD_NS)) is None)
    b.at(cycle)
    b.read_reg("MBIST_STATUS").exact = True
    b.end()
    with pytest.raises(m.ScenarioError, match="clk_core edge"):
        m.Instance(b.stims).run()
