#!/usr/bin/env python3
"""Write the testbench vectors (tests/cases/NAME.stim, .exp, .json) from the reference model.

An array scenario writes one set for each of its four instances, NAME_0 to NAME_3. A scenario that
plants SRAM faults also writes NAME.faults.
"""

import argparse
import bisect
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scenarios import ARRAY_SCENARIOS, SCENARIOS, configure  # noqa: E402
from wfg_model import (  # noqa: E402
    APB_READ, APB_WRITE, CORE_PERIOD_NS, END, MACROS, SET_TIME, STRAP, SYNC_CMD, TIME_MASK, Instance,
    ScenarioError, unpack_iq,
)

STIM_LIMIT = 16384
EXPECT_LIMIT = 65536
CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


class JumpingInstance(Instance):
    """The model with SET_TIME records after cycle 0, where the master jumps the bus time.

    The instance decodes the new time 8 - 2p cycles after it stands at the port. A jump is allowed
    only while the sequence is neither armed nor running, and the carrier of a pulse is left open
    when the NCO was last loaded before a jump, since its accumulators count cycles, not time.
    STRAP records after cycle 0 change the position, which is allowed only inside a core reset.
    """

    def __init__(self, stims, iterations=18):
        later = [s for s in stims if s.kind in (SET_TIME, STRAP) and s.cycle > 0]
        moved = {id(s) for s in later}
        super().__init__([s for s in stims if id(s) not in moved], iterations)
        self.straps = [(0, self.strap)] + sorted((s.cycle, s.payload & 3) for s in later if s.kind == STRAP)
        self.strap_cycles = [cycle for cycle, _ in self.straps]
        for cycle, _ in self.straps[1:]:
            held = any(r.assert_ns < cycle * CORE_PERIOD_NS and (cycle + 8) * CORE_PERIOD_NS <= r.release_ns
                       for r in self.core_resets[1:])
            if not held:
                raise ScenarioError("the strap changes at cycle %d outside a core reset" % cycle)
        if len(self.straps) > 1:
            self.commands = {s.cycle + 8 - 2 * self.strap_at(s.cycle): s.payload & 0xF
                             for s in self.stims if s.kind == SYNC_CMD}
        self.jumps = sorted((s.cycle, s.payload & TIME_MASK) for s in later if s.kind == SET_TIME)
        self.jump_ports = [cycle for cycle, _ in self.jumps]
        self.jump_cycles = sorted(cycle + 8 - 2 * self.strap_at(cycle) for cycle, _ in self.jumps)
        self.jump_set = set(self.jump_cycles)
        self.nco_cycle = None

    def strap_at(self, cycle):
        if len(self.straps) == 1:
            return self.strap
        return self.straps[bisect.bisect_right(self.strap_cycles, cycle) - 1][1]

    def local(self, cycle):
        port = cycle - 8 + 2 * self.strap_at(cycle)
        index = bisect.bisect_right(self.jump_ports, port) - 1
        if index >= 0:
            at, time = self.jumps[index]
            return (time + port - at) & TIME_MASK
        return (self.time0 + port) & TIME_MASK

    def sequence(self, time, cycle):
        if cycle in self.jump_set and self.state != "idle":
            raise ScenarioError("local time jumps at cycle %d while the sequence is %s" % (cycle, self.state))
        super().sequence(time, cycle)

    def nco_load(self, time, cycle):
        super().nco_load(time, cycle)
        self.nco_cycle = cycle

    def sample(self, time, cycle):
        if self.state == "run" and self.nco_cycle is not None and \
                bisect.bisect_right(self.jump_cycles, cycle) > bisect.bisect_right(self.jump_cycles, self.nco_cycle):
            raise ScenarioError("pulse at cycle %d with the NCO loaded before a time jump" % cycle)
        super().sample(time, cycle)

    def evaluate_reads(self):
        super().evaluate_reads()
        for access in self.apb:
            s = access.stim
            if access.target.kind == "position" and s.kind == APB_READ and s.mask:
                straps = {self.strap_at(cycle) for cycle in (access.perform_lo, access.perform_hi)}
                if len(straps) > 1:
                    raise ScenarioError("POSITION read at cycle %d as the strap changes" % s.cycle)
                s.data = straps.pop()


def learner_report(instance, target):
    rows = []
    for learn in instance.learns:
        row = {
            "start": learn.start,
            "element": learn.element,
            "channel": learn.channel,
            "shift": learn.shift,
            "delay": learn.delay,
            "pairs": learn.pairs,
            "outcome": learn.outcome,
            "coefficient_before": list(unpack_iq(learn.coef)) if learn.coef is not None else None,
            "coefficient_after": list(unpack_iq(learn.new_coef)) if learn.new_coef is not None else None,
        }
        if target is not None and learn.new_coef is not None:
            re, im = unpack_iq(learn.new_coef)
            row["error_lsb"] = round(abs(complex(re, im) - target * 16384), 1)
        rows.append(row)
    return rows


def memory_report(instance):
    rows = []
    for test in instance.tests:
        row = {
            "order": test.order,
            "cycles": [test.low, test.high],
            "select": "0x%02x" % test.select,
            "open": test.maybe,
            "sessions": {MACROS[n].instance: count for n, count in sorted(test.sessions.items())},
            "failed": "0x%02x" % test.failed,
            "mbist_fail": "0x%08x" % test.fail_word,
            "ended_by_core_reset": test.cut,
            "note": test.note,
        }
        faults = []
        for number, fault in sorted(test.faults.items()):
            result = test.results[number]
            entry = {"fault": fault.line(test.sessions[number])}
            if result.failure is not None:
                index, operation = result.failure
                entry.update(operation=index, element=operation.element,
                             background="checkerboard" if operation.background else "solid",
                             address=operation.address)
            faults.append(entry)
        if faults:
            row["faults"] = faults
        rows.append(row)
    return rows


def generate(name, directory, iterations, quiet=False):
    configure(iterations)
    if name in ARRAY_SCENARIOS:
        lanes = ARRAY_SCENARIOS[name]().lanes
        return [write_case(lane.name, lane, directory, iterations, quiet) for lane in lanes]
    return write_case(name, SCENARIOS[name](), directory, iterations, quiet)


def write_case(name, builder, directory, iterations, quiet):
    model = JumpingInstance if any(s.kind in (SET_TIME, STRAP) and s.cycle > 0 for s in builder.stims) else Instance
    instance = model(builder.stims, iterations).run()
    records = builder.stims + instance.check_records()
    end = [s for s in records if s.kind == END]
    records = sorted((s for s in records if s.kind != END), key=lambda s: s.cycle) + end
    if records[-1].cycle < max(s.cycle for s in records):
        raise ScenarioError("%s: END is not the last record" % name)
    stim_lines = [s.encode() for s in records]
    expect_lines = instance.expected()
    if len(stim_lines) > STIM_LIMIT or len(expect_lines) > EXPECT_LIMIT:
        raise ScenarioError("%s: %d stimulus and %d expected records exceed the testbench arrays"
                            % (name, len(stim_lines), len(expect_lines)))

    figures = instance.figures()
    figures["stim_records"] = len(stim_lines)
    figures["expect_records"] = len(expect_lines)
    checked = [s for s in records if s.kind == APB_READ and s.mask and not s.slverr and not s.either]
    figures["apb_reads_checked"] = len(checked)
    figures["memory_tests"] = len(instance.tests)
    figures["planted_faults"] = len(instance.fault_lines())
    target = getattr(builder, "learn_target", None)
    learns = learner_report(instance, target)

    description = {
        "generated": "Generated by model/gen_vectors.py from model/scenarios.py; do not edit.",
        "test": name,
        "summary": builder.summary,
        "strap": builder.strap,
        "time0": "0x%012x" % builder.time0,
        "cordic_iterations": iterations,
        "latency_cycles": instance.latency,
        "figures": figures,
        "timeline": ["%d: %s" % entry for entry in sorted(builder.timeline)],
        "pulses": [
            {"number": p.number, "entry": p.entry, "start": p.start, "start_cycle": p.start_cycle,
             "length": p.desc.length, "interval": p.desc.period, "code_kind": p.desc.code_kind,
             "channel": p.desc.channel, "beam": p.desc.beam, "learn": p.desc.learn, "outcome": p.outcome}
            for p in instance.pulses
        ],
        "learner": learns,
        "memory_tests": memory_report(instance),
        "events": ["%d: %s" % entry for entry in instance.log],
        "apb_writes": sum(1 for a in instance.apb if a.stim.kind == APB_WRITE),
        "apb": [
            {"cycle": a.stim.cycle, "op": "write" if a.stim.kind == APB_WRITE else "read",
             "address": "0x%04x" % a.stim.addr, "data": "0x%08x" % a.stim.data,
             "mask": "0x%08x" % a.stim.mask if a.stim.kind == APB_READ else None,
             "slverr": a.stim.slverr, "either": a.stim.either, "outcome": a.outcome, "note": a.stim.note}
            for a in instance.apb
            if a.stim.kind == APB_READ or a.outcome != "done"
        ],
    }
    for suffix, lines in (("stim", stim_lines), ("exp", expect_lines)):
        with open(os.path.join(directory, "%s.%s" % (name, suffix)), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(directory, name + ".json"), "w") as handle:
        json.dump(description, handle, indent=1, sort_keys=False)
        handle.write("\n")
    faults = instance.fault_lines()
    path = os.path.join(directory, name + ".faults")
    if faults:
        with open(path, "w") as handle:
            handle.write("# generated by model/gen_vectors.py from model/scenarios.py; do not edit\n")
            handle.write("# instance session kind address bit address2 bit2\n")
            handle.write("\n".join(faults) + "\n")
    elif os.path.exists(path):
        os.remove(path)

    if not quiet:
        shown = ", ".join("%s %s" % item for item in figures.items())
        print("%-11s %s" % (name, shown))
        for row in learns:
            if row["coefficient_after"] is not None or row["outcome"] != "done":
                extra = " error %s LSB" % row["error_lsb"] if "error_lsb" in row else ""
                print("%-11s   learn at %d: %s, %s -> %s%s" % ("", row["start"], row["outcome"],
                      row["coefficient_before"], row["coefficient_after"], extra))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="scenarios to write (default: every single-instance one)")
    parser.add_argument("--out", default=CASES, help="output folder")
    parser.add_argument("--iterations", type=int, default=18, help="CORDIC iterations")
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    names = arguments.names or list(SCENARIOS)
    os.makedirs(arguments.out, exist_ok=True)
    for name in names:
        try:
            generate(name, arguments.out, arguments.iterations, arguments.quiet)
        except ScenarioError as error:
            print("%s: %s" % (name, error), file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
