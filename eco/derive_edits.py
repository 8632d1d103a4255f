#!/usr/bin/env python3
"""Write the top's ECO edit list (eco/arauca_wfg.edits) from the released netlist and DEF.

The patch of eco/arauca_wfg.patch is laid onto the spare clusters of the released top. The
released gates that change their inputs were found by tracing the cones of the learner's
registers in the released netlist; their names are listed below with what they compute. Each
new signal takes the copy of its source (through buffers and inverters of the right parity)
whose driver lies nearest to the spare that reads it, and each new flop takes the reset net of
the nearest learner register.
"""

import argparse
import re
import sys

# cluster of each new function (spare_NN)
COUNTER_CLUSTERS = [17, 18, 19, 20, 21, 22, 23, 24]
EQ15_CLUSTER = 17
INCREMENT_CLUSTERS = {"f0": 19, "f1": 18, "f2": 19, "f3": 17}
PAIR_CLUSTER = 29
WAIT_CLUSTERS = (34, 33, 28)
LEARN_BEGIN_BUFFER = 20
FANOUT_LIMIT = 8
# a source further than this (um) from its reader gets a spare buffer beside it
FAR = 300
# clusters whose buffers serve learn_begin
RESERVED_BUFFERS = (LEARN_BEGIN_BUFFER,)

# released gates of the write address chain, (T - 17)[11:4], with the pin that reads bit 4 + k
# of the local time and whether that pin reads it inverted
CHAIN_PINS = {
    0: [("_20350_", "A", True), ("_20351_", "A2", True)],
    1: [("_20362_", "A", False), ("_20363_", "A2", False)],
    2: [("_20373_", "B", True), ("_20374_", "A1", True)],
    3: [("_20387_", "A", False), ("_20388_", "A2", False)],
    4: [("_20397_", "B", True), ("_20398_", "A1", True)],
    5: [("_20405_", "A", False), ("_20406_", "A2", False)],
    6: [("_20414_", "A", False), ("_20422_", "A", True)],
    7: [("_20423_", "A", True)],
}
# borrow of the low bits, (T[3:0] == 0), where it enters the chain
BORROW_PINS = [("_20350_", "B"), ("_20351_", "A1")]
# the element bit that each read-slot comparison reads; bit 0 is compared once, (ln_element[0] ==
# local_time[0]), for the write slot and the read slot, and the read slot's two gates that read
# it take its complement instead, since bit 0 of ln_element + 1 is the complement of bit 0
COMPARE_PINS = {1: ("_20327_", "A"), 2: ("_20325_", "A"), 3: ("_20314_", "A")}
SHARED_BIT0 = "_08350_"
READ_BIT0_PINS = [("_20329_", "A2"), ("_20330_", "A2")]
# the read_done operand of the pair's gate, the read_done register, and the pair_ready register
PAIR_GATE = ("_13512_", "D")
READ_DONE = r"u_learner.read_done$_DFF_PP0_"
PAIR_READY = r"u_learner.pair_ready$_DFF_PP0_"
# learn_begin, at the enable of the clock gate of the pulse's settings
LEARN_BEGIN = ("u_learner.u_setup_gate.u_cell", "GATE")
# sq_pulse_start as the released gate of pair_ready's next state reads it
PULSE_START = ("_24458_", "A")
# update_due and its readers
UPDATE_DUE = r"u_learner.update_due$_DFF_PP0_"
UPDATE_DUE_READERS = [("_16233_", "A"), ("_24251_", "A")]
# registers of the product pipeline, and the released gate that is low while operand_valid,
# partial_valid or update_follow is set
STEPPING = r"u_learner.stepping$_DFFE_PP0P_"
PRODUCT_VALID = r"u_learner.product_valid$_DFF_PP0_"
BUSY_REST_N = "_01546_"

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def def_name(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("[", "\\[").replace("]", "\\]")


def read_netlist(path):
    text = open(path).read()
    insts, driver, loads = {}, {}, {}
    for m in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name = m.group(1), def_name(m.group(2))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {p: def_name(n.strip()) for p, n in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", m.group(3), re.S)}
        insts[name] = (cell, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return insts, driver, loads


def read_places(path):
    places = {}
    for line in open(path):
        if line.startswith("END COMPONENTS"):
            break
        m = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if m:
            places[m.group(1)] = (int(m.group(2)) / 1000, int(m.group(3)) / 1000)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    insts, driver, loads = read_netlist(args.netlist)
    places = read_places(args.def_file)
    added = {}

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def cluster_place(number):
        points = [xy for name, xy in places.items() if name.startswith("spare_%02d_" % number)]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def fanout(net):
        return len(loads.get(net, [])) + added.get(net, 0)

    def copies(net):
        # the net and every copy behind buffers and inverters, with its parity
        found, queue = [], [(net, False)]
        while queue:
            current, inverted = queue.pop()
            found.append((current, inverted))
            for inst, _ in loads.get(current, []):
                cell, pins = insts[inst]
                kind = re.sub(r"^sg13g2_", "", cell)
                if re.match(r"(buf|inv)_\d+$", kind) and not inst.startswith("spare_"):
                    out = pins.get("X") or pins.get("Y")
                    queue.append((out, inverted ^ kind.startswith("inv")))
        return found

    def nearest_copy(net, inverted, where):
        choices = [n for n, parity in copies(net) if parity == inverted and driver.get(n) and fanout(n) < FANOUT_LIMIT]
        if not choices:
            sys.exit("no copy of %s with room for another load" % net)
        return min(choices, key=lambda n: distance(places.get(driver[n][0], where), where))

    learner_resets = [(places[name], pins["RESET_B"]) for name, (cell, pins) in insts.items()
                      if name.startswith("u_learner.") and "RESET_B" in pins and name in places]

    def nearest_reset(where):
        room = [item for item in learner_resets if fanout(item[1]) < FANOUT_LIMIT]
        return min(room, key=lambda item: distance(item[0], where))[1]

    def spare(number, kind, index=0):
        name = "spare_%02d_%s%d" % (number, kind, index)
        if name not in insts:
            sys.exit("no spare %s" % name)
        return name

    edits = []
    used = []

    def net(name, comment=None):
        if comment:
            edits.append("")
            edits.append("# " + comment)
        edits.append("net %s" % name)

    def connect(inst, pin, netname):
        edits.append("connect %s %s %s" % (inst, pin, netname))
        if inst.startswith("spare_") and inst not in used:
            used.append(inst)
        if pin not in OUTPUTS:
            added[netname] = added.get(netname, 0) + 1
            old = insts.get(inst, (None, {}))[1].get(pin)
            if old and not inst.startswith("spare_"):
                added[old] = added.get(old, 0) - 1

    def local_time(bit, where, inverted=False):
        return nearest_copy("u_sync.local_time\\[%d\\]" % bit, inverted, where)

    free_buffers = {}

    def buffered(source, where, name):
        # a source far from its reader is driven there by a spare buffer beside the source
        origin = places[driver[source][0]]
        if distance(origin, where) <= FAR:
            return source
        clusters = sorted({int(n[6:8]) for n in places if n.startswith("spare_")},
                          key=lambda number: distance(cluster_place(number), origin))
        for number in clusters:
            index = free_buffers.get(number, 0)
            if number in RESERVED_BUFFERS or index > 1:
                continue
            free_buffers[number] = index + 1
            net(name)
            connect(spare(number, "buf", index), "A", source)
            connect(spare(number, "buf", index), "X", name)
            return name
        sys.exit("no spare buffer left for %s" % source)

    def next_time(bit, where):
        # the decoder register's input, the local time of the next cycle
        flop = [name for name in insts if name.startswith("u_sync.local_time\\[%d\\]$" % bit)][0]
        return buffered(insts[flop][1]["D"], where, "u_learner.eco_next_time\\[%d\\]" % bit)

    learn_begin = insts[LEARN_BEGIN[0]][1][LEARN_BEGIN[1]]

    # write_frame, the frame of the local time counted from the pulse start
    eq15 = "u_learner.eco_slot_last"
    where = cluster_place(EQ15_CLUSTER)
    net("u_learner.eco_slot_low", "local time at the last slot of its frame, local_time[3:0] == 15")
    net("u_learner.eco_slot_high")
    net(eq15)
    connect(spare(EQ15_CLUSTER, "nand2", 0), "A", local_time(0, where))
    connect(spare(EQ15_CLUSTER, "nand2", 0), "B", local_time(1, where))
    connect(spare(EQ15_CLUSTER, "nand2", 0), "Y", "u_learner.eco_slot_low")
    connect(spare(EQ15_CLUSTER, "nand2", 1), "A", local_time(2, where))
    connect(spare(EQ15_CLUSTER, "nand2", 1), "B", local_time(3, where))
    connect(spare(EQ15_CLUSTER, "nand2", 1), "Y", "u_learner.eco_slot_high")
    connect(spare(EQ15_CLUSTER, "nor2", 0), "A", "u_learner.eco_slot_low")
    connect(spare(EQ15_CLUSTER, "nor2", 0), "B", "u_learner.eco_slot_high")
    connect(spare(EQ15_CLUSTER, "nor2", 0), "Y", eq15)

    # learn_begin loads the counter through each flop's scan multiplexer, from one buffer
    load = "u_learner.eco_learn_begin"
    net(load, "learn_begin for the eight loads of write_frame")
    connect(spare(LEARN_BEGIN_BUFFER, "buf", 0), "A", learn_begin)
    connect(spare(LEARN_BEGIN_BUFFER, "buf", 0), "X", load)

    carry = eq15
    for bit, number in enumerate(COUNTER_CLUSTERS):
        where = cluster_place(number)
        flop = spare(number, "sdfrbp")
        q = "u_learner.write_frame\\[%d\\]" % bit
        qn = "u_learner.eco_write_frame_n\\[%d\\]" % bit
        nxt = "u_learner.eco_write_frame_next\\[%d\\]" % bit
        net(q, "write_frame[%d]: next_time[%d] at learn_begin, else counted at the last slot" % (bit, bit + 4))
        net(qn)
        net(nxt)
        connect(spare(number, "xor2"), "A", q)
        connect(spare(number, "xor2"), "B", carry)
        connect(spare(number, "xor2"), "X", nxt)
        connect(flop, "D", nxt)
        connect(flop, "SCD", next_time(bit + 4, where))
        connect(flop, "SCE", load)
        connect(flop, "RESET_B", nearest_reset(where))
        connect(flop, "Q", q)
        connect(flop, "Q_N", qn)
        if bit < len(COUNTER_CLUSTERS) - 1:
            out = "u_learner.eco_write_frame_carry\\[%d\\]" % (bit + 1)
            net(out)
            connect(spare(number, "a21o"), "A1", carry)
            connect(spare(number, "a21o"), "A2", q)
            connect(spare(number, "a21o"), "X", out)
            carry = out

    # the write address chain reads write_frame in place of local_time[11:4], without the borrow
    edits.append("")
    edits.append("# write_line = write_frame - 1: the chain of (T - 17)[11:4] reads write_frame, and its borrow is 0")
    for bit, pins in CHAIN_PINS.items():
        for inst, pin, inverted in pins:
            connect(inst, pin, "u_learner.eco_write_frame_n\\[%d\\]" % bit if inverted else "u_learner.write_frame\\[%d\\]" % bit)
    low = "spare_%02d_low" % EQ15_CLUSTER
    for inst, pin in BORROW_PINS:
        connect(inst, pin, low)

    # the read slot compares with ln_element[3:0] + 1, whose bits are multiplexers between
    # ln_element and its complement
    def element(bit, number, inverted=False):
        return nearest_copy("u_learner.ln_element\\[%d\\]" % bit, inverted, cluster_place(number))
    f0, f1, f2, f3 = (INCREMENT_CLUSTERS[name] for name in ("f0", "f1", "f2", "f3"))
    net("u_learner.eco_slot_match_n\\[0\\]", "read slot: ln_element[3:0] + 1")
    for name in ("eco_slot_next\\[1\\]", "eco_slot_next\\[2\\]", "eco_slot_next\\[3\\]",
                 "eco_slot_carry_n\\[2\\]", "eco_slot_carry\\[2\\]", "eco_slot_carry\\[3\\]"):
        net("u_learner." + name)
    connect(spare(f0, "inv"), "A", SHARED_BIT0)
    connect(spare(f0, "inv"), "Y", "u_learner.eco_slot_match_n\\[0\\]")
    for inst, pin in READ_BIT0_PINS:
        connect(inst, pin, "u_learner.eco_slot_match_n\\[0\\]")
    connect(spare(f1, "mux2"), "S", element(0, f1))
    connect(spare(f1, "mux2"), "A0", element(1, f1))
    connect(spare(f1, "mux2"), "A1", element(1, f1, True))
    connect(spare(f1, "mux2"), "X", "u_learner.eco_slot_next\\[1\\]")
    connect(spare(f1, "nand2"), "A", element(1, f1))
    connect(spare(f1, "nand2"), "B", element(0, f1))
    connect(spare(f1, "nand2"), "Y", "u_learner.eco_slot_carry_n\\[2\\]")
    connect(spare(f1, "inv"), "A", "u_learner.eco_slot_carry_n\\[2\\]")
    connect(spare(f1, "inv"), "Y", "u_learner.eco_slot_carry\\[2\\]")
    connect(spare(f2, "mux2"), "S", "u_learner.eco_slot_carry\\[2\\]")
    connect(spare(f2, "mux2"), "A0", element(2, f2))
    connect(spare(f2, "mux2"), "A1", element(2, f2, True))
    connect(spare(f2, "mux2"), "X", "u_learner.eco_slot_next\\[2\\]")
    connect(spare(f2, "nor2"), "A", element(2, f2, True))
    connect(spare(f2, "nor2"), "B", "u_learner.eco_slot_carry_n\\[2\\]")
    connect(spare(f2, "nor2"), "Y", "u_learner.eco_slot_carry\\[3\\]")
    connect(spare(f3, "mux2"), "S", "u_learner.eco_slot_carry\\[3\\]")
    connect(spare(f3, "mux2"), "A0", element(3, f3))
    connect(spare(f3, "mux2"), "A1", element(3, f3, True))
    connect(spare(f3, "mux2"), "X", "u_learner.eco_slot_next\\[3\\]")
    for bit, (inst, pin) in COMPARE_PINS.items():
        connect(inst, pin, "u_learner.eco_slot_next\\[%d\\]" % bit)

    # pair from the read in flight, then pair_wait ahead of pair_ready
    read_done_next = insts[READ_DONE][1]["D"]
    pair_next = insts[PAIR_READY][1]["D"]
    pulse_start = insts[PULSE_START[0]][1][PULSE_START[1]]
    where = cluster_place(PAIR_CLUSTER)
    flop = spare(PAIR_CLUSTER, "sdfrbp")
    net("u_learner.pair_wait", "pair from the read issued in the loopback sample's cycle, and pair_wait ahead of pair_ready")
    net("u_learner.eco_pair_wait_n")
    net("u_learner.eco_pair_ready_next")
    connect(PAIR_GATE[0], PAIR_GATE[1], read_done_next)
    connect(flop, "D", pair_next)
    connect(flop, "RESET_B", nearest_reset(where))
    connect(flop, "Q", "u_learner.pair_wait")
    connect(flop, "Q_N", "u_learner.eco_pair_wait_n")
    connect(spare(PAIR_CLUSTER, "nor2"), "A", "u_learner.eco_pair_wait_n")
    connect(spare(PAIR_CLUSTER, "nor2"), "B", pulse_start)
    connect(spare(PAIR_CLUSTER, "nor2"), "Y", "u_learner.eco_pair_ready_next")
    connect(PAIR_READY, "D", "u_learner.eco_pair_ready_next")

    # the update decision waits while products are in flight
    due = insts[UPDATE_DUE][1]["Q"]
    due_next = insts[UPDATE_DUE][1]["D"]
    first, second, third = WAIT_CLUSTERS
    where = cluster_place(first)
    register = lambda name: nearest_copy(insts[name][1]["Q"], False, where)
    net("u_learner.eco_busy_first_n", "update_now = update_due & ~learn_busy")
    net("u_learner.eco_busy_second_n")
    net("u_learner.eco_busy_last_n")
    net("u_learner.eco_learn_idle")
    net("u_learner.eco_update_hold")
    net("u_learner.update_now")
    net("u_learner.eco_update_due_next")
    connect(spare(first, "nor2", 0), "A", register(PAIR_READY))
    connect(spare(first, "nor2", 0), "B", register(STEPPING))
    connect(spare(first, "nor2", 0), "Y", "u_learner.eco_busy_first_n")
    connect(spare(first, "nor2", 1), "A", register(PRODUCT_VALID))
    connect(spare(first, "nor2", 1), "B", "u_learner.pair_wait")
    connect(spare(first, "nor2", 1), "Y", "u_learner.eco_busy_second_n")
    connect(spare(first, "a21o"), "A1", "u_learner.eco_busy_first_n")
    connect(spare(first, "a21o"), "A2", "u_learner.eco_busy_second_n")
    connect(spare(first, "a21o"), "X", "u_learner.eco_busy_last_n")
    connect(spare(second, "a21o"), "A1", "u_learner.eco_busy_last_n")
    connect(spare(second, "a21o"), "A2", BUSY_REST_N)
    connect(spare(second, "a21o"), "X", "u_learner.eco_learn_idle")
    connect(spare(second, "nor2", 0), "A", "u_learner.eco_learn_idle")
    connect(spare(second, "nor2", 0), "B", pulse_start)
    connect(spare(second, "nor2", 0), "Y", "u_learner.eco_update_hold")
    connect(spare(third, "a21o"), "A1", due)
    connect(spare(third, "a21o"), "A2", "u_learner.eco_learn_idle")
    connect(spare(third, "a21o"), "X", "u_learner.update_now")
    connect(spare(PAIR_CLUSTER, "a21o"), "A1", due)
    connect(spare(PAIR_CLUSTER, "a21o"), "A2", "u_learner.eco_update_hold")
    connect(spare(PAIR_CLUSTER, "a21o"), "B1", due_next)
    connect(spare(PAIR_CLUSTER, "a21o"), "X", "u_learner.eco_update_due_next")
    connect(UPDATE_DUE, "D", "u_learner.eco_update_due_next")
    for inst, pin in UPDATE_DUE_READERS:
        connect(inst, pin, "u_learner.update_now")

    # tie nets of the spare clusters are left out: each already holds every input of its cluster
    over = sorted((n, fanout(n)) for n in added if added[n] > 0 and fanout(n) > FANOUT_LIMIT and not n.startswith("spare_"))
    if over:
        sys.exit("fanout over %d: %s" % (FANOUT_LIMIT, over))

    kinds = {}
    for inst in used:
        kind = re.sub(r"^spare_\d+_|\d+$", "", inst)
        kinds[kind] = kinds.get(kind, 0) + 1
    with open(args.out, "w") as out:
        out.write("# Top ECO of release 1.3: the learner's pairing across a time jump (eco/arauca_wfg.patch).\n")
        out.write("# Generated by eco/derive_edits.py from the released netlist and DEF; do not edit.\n")
        out.write("# spares used: %s\n" % ", ".join("%s %d" % item for item in sorted(kinds.items())))
        out.write("\n".join(edits).lstrip("\n") + "\n")
    print("edits: %d lines, spares used %d: %s" % (len([e for e in edits if e and not e.startswith("#")]), len(used),
                                                   ", ".join("%s %d" % item for item in sorted(kinds.items()))))


if __name__ == "__main__":
    main()
