#!/usr/bin/env python3
"""Write the sample tile's testbench vectors (tests/cases/tile_NAME.stim, .exp, .json) from the reference model."""

import argparse
import cmath
import json
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scenarios import q14  # noqa: E402
from wfg_model import Cordic, complex_round, unpack_iq  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
DEPTH = 16384
FULL_SCALE = 19897
UNIT = 16384
EXTREMES = (16384, -32768, 32767)
PHASE_MASK = (1 << 18) - 1

CHECK_SAMPLE = 1
CHECK_REFERENCE = 2
CHECK_TAG = 4


class Sample:
    __slots__ = ("valid", "tag", "carrier", "steer", "code", "env", "coef", "slot")

    def __init__(self, valid, tag, carrier, steer, code, env, coef, slot):
        self.valid, self.tag, self.carrier, self.steer, self.code = valid, tag, carrier, steer, code
        self.env, self.coef, self.slot = env, coef, slot

    @property
    def theta(self):
        return (self.carrier + (self.steer << 2) + (self.code << 17)) & PHASE_MASK


class Case:
    """Cycle-by-cycle stimulus of one run: a sample, its coefficient and reference slot, and the reset."""

    def __init__(self, name, summary, seed):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.samples = []
        self.resets = []
        self.time = self.rng.randrange(16)
        self.slot = 0
        self.timeline = []
        self.lead = [(self.random_coef(), self.rng.randrange(16)) for _ in range(32)]

        # Two edges with reset high, so that the asynchronous reset then sees a falling edge
        self.garbage(2, reset=False)
        self.reset(6)

    @property
    def now(self):
        return len(self.samples)

    def note(self, text):
        self.timeline.append("%d: %s" % (self.now, text))

    def random_coef(self):
        return self.rng.randrange(-32768, 32768), self.rng.randrange(-32768, 32768)

    def split(self, theta, code=None):
        """Carrier, steering and code that add up to theta, with carries through the whole adder."""
        code = self.rng.randrange(2) if code is None else code
        steer = self.rng.randrange(1 << 16)
        carrier = (theta - (steer << 2) - (code << 17)) & PHASE_MASK
        return carrier, steer, code

    def add(self, env, theta=None, coef=(UNIT, 0), valid=True, slot=None, carrier=None, steer=None, code=None,
            tag=None):
        if not valid and env:
            raise ValueError("an invalid sample carries a zero envelope")
        if carrier is None:
            theta = self.rng.randrange(1 << 18) if theta is None else theta
            carrier, steer, code = self.split(theta, code)
        tag = self.time & 15 if tag is None else tag
        slot = self.slot if slot is None else slot
        self.samples.append(Sample(int(valid), tag, carrier, steer, code, env, coef, slot))
        self.resets.append(False)
        self.time += 1

    def idle(self, count, valid=False):
        """Samples with a zero envelope and every other field random."""
        for _ in range(count):
            self.add(0, coef=self.random_coef(), valid=valid)

    def garbage(self, count, reset=True):
        for _ in range(count):
            rng = self.rng
            self.samples.append(Sample(rng.randrange(2), rng.randrange(16), rng.randrange(1 << 18),
                                       rng.randrange(1 << 16), rng.randrange(2), rng.randrange(1 << 16),
                                       self.random_coef(), rng.randrange(16)))
            self.resets.append(reset)
            self.time += 1

    def reset(self, count):
        """Hold the reset for count cycles while the ports carry random values."""
        self.note("reset for %d cycles" % count)
        self.garbage(count)

    def pad(self, count=40):
        self.idle(count)


class Tile:
    """Port timing and arithmetic of the sample tile (the specification, section Tile ports)."""

    def __init__(self, iterations):
        self.cordic = Cordic(iterations)
        self.stages = (iterations + 1) // 2
        self.coef_lag = 1 + self.stages
        self.sample_lag = 7 + self.stages
        self.reference_first = 3 + self.stages
        self.reference_last = 18 + self.stages

    def rotate(self, sample):
        if sample.env == 0:
            return 0, 0
        return self.cordic.rotate(sample.env, sample.theta)

    def output(self, sample):
        x, y = self.rotate(sample)
        return complex_round(x, y, *sample.coef)

    def stimulus(self, case):
        lines = []
        for cycle, sample in enumerate(case.samples):
            source = cycle - self.coef_lag
            if source >= 0:
                coef, slot = case.samples[source].coef, case.samples[source].slot
            else:
                coef, slot = case.lead[source]
            lines.append("%01x%01x%01x%05x%04x%01x%04x%04x%04x%01x" % (
                int(case.resets[cycle]), sample.valid, sample.tag, sample.carrier, sample.steer, sample.code,
                sample.env, coef[0] & 0xFFFF, coef[1] & 0xFFFF, slot))
        return lines

    def expected(self, case):
        samples, resets = case.samples, case.resets
        count = len(samples)
        first = resets.index(True)
        since = [0] * (count + 1)
        for cycle, held in enumerate(resets):
            since[cycle + 1] = since[cycle] + int(held)

        def reset_between(lo, hi):
            return since[hi + 1] - since[max(lo, 0)] > 0

        # A reset clears every stage, and the stages behind the port registers stand still until a
        # valid sample comes in, so cleared words (zero, tag 0) leave until that sample does.
        cleared = [False] * count
        holding = False
        entry = None
        for cycle in range(count):
            if resets[cycle]:
                holding, entry = True, None
                continue
            if holding and entry is not None and cycle >= entry + self.sample_lag:
                holding = False
            if holding:
                cleared[cycle] = True
                if entry is None and samples[cycle].valid:
                    entry = cycle

        # reference windows
        windows = [set() for _ in range(count)]
        for source, sample in enumerate(samples):
            if resets[source] or not sample.valid or sample.tag != sample.slot:
                continue
            value = self.rotate(sample)
            for cycle in range(source + self.reference_first, min(source + self.reference_last + 1, count)):
                if reset_between(source, cycle):
                    break
                windows[cycle].add(value)

        figures = dict(cycles=count, valid_samples=0, nonzero_samples=0, reset_cycles=sum(resets),
                       samples_checked=0, references_checked=0, reference_conflicts=0, cleared_words=0,
                       product_ties=0, output_saturations=0)
        lines = []
        for cycle in range(count):
            flags, valid, tag, i, q, ref = 0, 0, 0, 0, 0, (0, 0)
            if cycle >= first:
                flags = CHECK_SAMPLE
                source = cycle - self.sample_lag
                if cleared[cycle]:
                    figures["cleared_words"] += 1
                elif not resets[cycle] and source >= 0 and not reset_between(source, cycle):
                    sample = samples[source]
                    valid, tag = sample.valid, sample.tag
                    i, q = self.output(sample)
                    figures["valid_samples"] += valid
                    figures["nonzero_samples"] += int(bool(i or q))
                    figures["output_saturations"] += int(i in (32767, -32768) or q in (32767, -32768))
                    figures["product_ties"] += self.ties(sample)
                if resets[cycle] or valid or cleared[cycle]:
                    flags |= CHECK_TAG
                if resets[cycle]:
                    flags |= CHECK_REFERENCE
                elif len(windows[cycle]) == 1:
                    flags |= CHECK_REFERENCE
                    ref = next(iter(windows[cycle]))
                elif len(windows[cycle]) > 1:
                    figures["reference_conflicts"] += 1
                figures["samples_checked"] += 1
                figures["references_checked"] += int(bool(flags & CHECK_REFERENCE))
            lines.append("%01x%01x%01x%04x%04x%04x%04x" % (flags, valid, tag, i & 0xFFFF, q & 0xFFFF,
                                                           ref[0] & 0xFFFF, ref[1] & 0xFFFF))
        figures["cordic_saturations"] = self.cordic.saturations
        return lines, figures

    def ties(self, sample):
        """Products that lie exactly half way between two outputs."""
        x, y = self.rotate(sample)
        coef_re, coef_im = sample.coef
        return sum(1 for product in (x * coef_re - y * coef_im, x * coef_im + y * coef_re)
                   if product & 0x3FFF == 0x2000)


# runs

def workload(iterations, seed=11):
    case = Case("workload", "Sustained pulses as the top sends them: every cycle valid while the sequence runs, "
                "ramped and coded pulses on four channels with per-element steering and coefficients, zero "
                "samples between pulses, a new reference slot each pulse, and one stop and restart.", seed)
    rng = case.rng
    steering = [[rng.randrange(1 << 16) for _ in range(16)] for _ in range(4)]
    coefs = [[q14(rng.uniform(0.8, 1.25) * cmath.exp(1j * math.radians(rng.uniform(-40, 40))))
              for _ in range(16)] for _ in range(4)]
    frequencies = [rng.randrange(1 << 32) for _ in range(4)]
    load = case.time

    def run(pulses):
        for _ in range(pulses):
            channel, beam = rng.randrange(4), rng.randrange(4)
            bauds, baud_len = rng.randrange(8, 40), rng.randrange(6, 30)
            length = bauds * baud_len
            step = rng.choice((0xFFFF, 250, 1000, 4000, 19897))
            code = [rng.randrange(2) for _ in range(bauds)]
            case.slot = rng.randrange(16)
            case.note("pulse of %d cycles on channel %d, beam %d, slot %d" % (length, channel, beam, case.slot))
            for offset in range(length):
                element = case.time & 15
                carrier = ((frequencies[channel] * (case.time - load)) & 0xFFFFFFFF) >> 14
                env = min(FULL_SCALE, step * min(offset + 1, length - offset, 4095))
                case.add(env, carrier=carrier, steer=steering[beam][element], code=code[offset // baud_len],
                         coef=unpack_iq(coefs[channel][element]))
            for _ in range(rng.randrange(40, 200)):
                element = case.time & 15
                carrier = ((frequencies[channel] * (case.time - load)) & 0xFFFFFFFF) >> 14
                case.add(0, carrier=carrier, steer=steering[beam][element], code=0,
                         coef=unpack_iq(coefs[channel][element]))

    case.idle(20)
    case.note("sequence starts")
    run(6)
    case.note("sequence stops")
    case.idle(90)
    case.note("sequence starts again")
    run(6)
    case.pad()
    return case


def corners(iterations, seed=12):
    case = Case("corners", "Full-scale envelopes (19897, 32767, 65535) at every quadrant and octant edge with "
                "the coefficient extremes, ties of the complex product rounding in both signs, the least "
                "envelopes, and valid zero-envelope samples with random fields.", seed)
    rng = case.rng
    case.idle(16)

    case.note("octant edges")
    coefs = [(re, im) for re in EXTREMES for im in EXTREMES] + [(UNIT, 0), (0, UNIT), (-UNIT, 0), (0, 0)]
    for envelope in (FULL_SCALE, 32767, 65535):
        for octant in range(8):
            for offset in (-2, -1, 0, 1, 2):
                theta = (octant << 15) + offset
                coef = coefs[(octant * 5 + offset) % len(coefs)]
                case.slot = rng.randrange(16) if octant % 3 == 0 else case.slot
                case.add(envelope, theta & PHASE_MASK, coef)
    case.note("coefficient extremes at full scale")
    for coef in coefs:
        for _ in range(8):
            case.add(rng.choice((FULL_SCALE, 32767)), rng.randrange(1 << 18), coef)

    case.note("rounding ties")
    probe_tile = Tile(iterations)
    picked = 0
    multipliers = (8192, -8192, 24576, -24576)
    while picked < 160:
        env = rng.choice((rng.randrange(1, 64), rng.randrange(1, 1 << 16)))
        theta = rng.randrange(1 << 18)
        coef = (rng.choice(multipliers), rng.choice(multipliers + (0, 0)))
        if rng.randrange(2):
            coef = coef[::-1]
        carrier, steer, code = case.split(theta)
        probe = Sample(1, 0, carrier, steer, code, env, coef, 0)
        if not probe_tile.ties(probe) and rng.randrange(8):
            continue
        case.add(env, carrier=carrier, steer=steer, code=code, coef=coef)
        picked += 1

    case.note("least envelopes")
    for env in (1, 2, 3, 4, 5, 7, 8, 15, 16, 255, 256):
        for _ in range(6):
            case.add(env, rng.randrange(1 << 18), rng.choice(coefs))
    case.note("valid zero envelopes")
    case.idle(48, valid=True)
    case.note("random full scale")
    for _ in range(400):
        case.add(rng.choice((FULL_SCALE, FULL_SCALE, 32767, 65535, rng.randrange(1 << 16))),
                 rng.randrange(1 << 18), case.random_coef())
        if rng.randrange(64) == 0:
            case.slot = rng.randrange(16)
    case.pad()
    return case


def random_run(iterations, seed=13):
    case = Case("random", "Random samples, coefficients and envelopes in a stream with gaps of invalid samples, "
                "reference slots that change between frames or at any cycle, and a stretch of tags out of "
                "order.", seed)
    rng = case.rng
    case.idle(10)
    while case.now < 4200:
        kind = rng.randrange(10)
        if kind == 0:
            case.idle(rng.choice((1, 2, 3, 7, 16, 17, 30)))
            continue
        if kind == 1:
            # slot chosen per cycle, so windows overlap and only their common cycles count
            for _ in range(rng.randrange(8, 40)):
                case.add(rng.randrange(1 << 16), coef=case.random_coef(), slot=rng.randrange(16))
            continue
        if kind == 2 and case.now > 3000:
            case.note("tags out of order")
            for _ in range(rng.randrange(8, 24)):
                case.add(rng.randrange(1 << 16), coef=case.random_coef(), tag=rng.randrange(16))
            continue
        if rng.randrange(4) == 0:
            case.slot = rng.randrange(16)
        for _ in range(rng.randrange(16, 120)):
            env = rng.choice((rng.randrange(1 << 16), rng.randrange(FULL_SCALE + 1), FULL_SCALE))
            case.add(env, coef=case.random_coef())
    case.pad()
    return case


def reset_run(iterations, seed=14):
    case = Case("reset", "Resets of 1 to 40 cycles in mid-stream, at each offset against the reference "
                "window, with a valid sample of the reference slot in the first cycle after each; bursts "
                "that start and stop, down to a single sample, after idle stretches; idle stretches "
                "between a reset and the next valid sample.", seed)
    rng = case.rng

    def stream(count):
        for _ in range(count):
            env = rng.choice((rng.randrange(1 << 16), FULL_SCALE))
            case.add(env, coef=case.random_coef())

    case.note("first cycle after the start-up reset")
    case.slot = case.time & 15
    stream(60)
    for length in (1, 2, 3, 5, 8, 16, 17, 23, 40):
        for position in (0, 5, 11, 13, 19):
            case.slot = rng.randrange(16)
            stream(16 + position)
            case.reset(length)
            if rng.randrange(3) == 0:
                case.time = rng.randrange(16)
            case.slot = case.time & 15
            stream(rng.randrange(20, 50))
    case.note("bursts")
    for length in (1, 2, 3, 15, 16, 17, 31, 64):
        case.idle(rng.choice((1, 5, 12, 40)))
        case.slot = (case.time + rng.randrange(length)) & 15
        stream(length)
    case.note("idle stretches after resets")
    for gap in (1, 4, 9, 30):
        stream(20)
        case.reset(2)
        case.idle(gap)
        stream(20)
    case.idle(30)
    case.reset(3)
    case.note("burst starts in the first cycle after reset")
    stream(40)
    case.pad()
    return case


RUNS = {"workload": workload, "corners": corners, "random": random_run, "reset": reset_run}


def write(case, directory, iterations):
    tile = Tile(iterations)
    stimulus = tile.stimulus(case)
    expected, figures = tile.expected(case)
    if len(stimulus) > DEPTH:
        raise ValueError("%s: %d cycles exceed the testbench arrays" % (case.name, len(stimulus)))
    base = os.path.join(directory, "tile_" + case.name)
    for suffix, lines in (("stim", stimulus), ("exp", expected)):
        with open("%s.%s" % (base, suffix), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    description = {
        "generated": "Generated by model/gen_tile_vectors.py with the arithmetic of model/wfg_model.py; do not edit.",
        "test": case.name,
        "summary": case.summary,
        "cordic_iterations": iterations,
        "coefficient_lag_cycles": tile.coef_lag,
        "sample_lag_cycles": tile.sample_lag,
        "reference_cycles": [tile.reference_first, tile.reference_last],
        "stimulus_fields": "reset, valid, tag, carrier, steer, code, env, coef_re, coef_im, ref_slot",
        "expected_fields": "checks (1 sample, 2 reference, 4 tag), valid, tag, i, q, ref_i, ref_q",
        "figures": figures,
        "timeline": case.timeline,
    }
    with open(base + ".json", "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=CASES, help="output folder")
    parser.add_argument("--iterations", type=int, default=18, help="CORDIC iterations")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or list(RUNS):
        figures = write(RUNS[name](arguments.iterations), arguments.out, arguments.iterations)
        print("tile_%-9s %s" % (name, ", ".join("%s %s" % item for item in figures.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
