#!/usr/bin/env python3
"""Gila-TTP test vector generator"""

import argparse
import os
import random
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ttp_model as tm  # noqa: E402

COMMAND = "python3 model/gen_vectors.py --out tests/cases"
LIMITS = {"stim": 8192, "axi": 4096, "dec": 1024, "pkt": 32}
OP_SPACING = 34
WEIGHT_SPACING = 48


class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.stim = {}
        self.ops = []
        self.throttles = {}
        self.end = 0

    def at(self, cycle):
        return self.stim.setdefault(cycle, {})

    def hit(self, cycle, layer, number, words):
        self.at(cycle)["hit"] = (layer, number & 0xFFFF, list(words))

    def hodo(self, cycle, number, word):
        if "hodo" in self.at(cycle):
            raise ValueError("two hodoscope words in cycle %d" % cycle)
        self.at(cycle)["hodo"] = (number & 0xFFFF, word)

    def accept(self, cycle, number, stall_after=0, stall_cycles=0):
        self.at(cycle)["accept"] = (number & 0xFFFF, stall_after, stall_cycles)

    def op(self, phase, cycle, write, address, data=0, strobe=0xF):
        self.ops.append({"phase": phase, "cycle": cycle, "write": write, "addr": address,
                         "data": data & 0xFFFFFFFF, "strb": strobe})

    def words(self, occupancy):
        result = []
        for _ in range(tm.OCTANTS):
            word = 0
            for w in range(tm.WIRES):
                if self.rng.random() < occupancy:
                    word |= self.rng.randint(1, 3) << (2 * w)
            result.append(word)
        return result

    def bin(self, start, number, occupancy, layers=range(tm.LAYERS), gaps=()):
        """Place layers one a cycle from start, with idle cycles after the layers in gaps."""
        cycle = start
        for layer in layers:
            self.hit(cycle, layer, number, self.words(occupancy))
            cycle += 1
            if layer in gaps:
                cycle += gaps[layer] if isinstance(gaps, dict) else 1
        return cycle

    def stimulus(self):
        length = max(self.stim) + 1 if self.stim else 0
        return [self.stim.get(c) for c in range(length)]


# configuration helpers
def table_address(tile, group, entry):
    return tm.TABLE_BASE + ((tile << 9 | group << 6 | entry) << 2)


def weight_address(bank, row, word):
    return tm.WEIGHT_BASE + ((bank << 6 | row << 2 | word) << 2)


def counter_address(name):
    return tm.COUNTER_BASE + 4 * tm.COUNTERS.index(name)


def track_table(rng, group):
    """Scores that favour a hit with hit neighbours; no hits score 0."""
    table = []
    for index in range(tm.TABLE_ENTRIES):
        left, own, right = index >> 4, (index >> 2) & 3, index & 3
        if own == 0:
            score = -1 if (left and right) else 0
        else:
            score = 2 * own + 3 * (left > 0) + 3 * (right > 0) - 4 + rng.randint(-2, 2) + group
        table.append(max(-16, min(15, score)))
    return table


def random_table(rng):
    return [rng.randint(-16, 15) for _ in range(tm.TABLE_ENTRIES)]


def load_tables(scenario, make, phase=0, cycle=0):
    for tile in range(tm.OCTANTS):
        for group in range(tm.LAYER_GROUPS):
            table = make(scenario.rng, group)
            for entry, score in enumerate(table):
                scenario.op(phase, cycle, 1, table_address(tile, group, entry), score & 31)


def random_bank(rng, spread=40):
    rows = [[rng.randint(-spread, spread) & 0xFF for _ in range(tm.ROW_BYTES)] for _ in range(tm.HIDDEN)]
    output = [rng.randint(-spread // 2, spread) & 0xFF for _ in range(tm.HIDDEN)] + [0] * 4
    rows.append(output)
    return rows


def write_bank(scenario, bank, rows, phase=0, cycle=0, spacing=0):
    for row, data in enumerate(rows):
        for word in range(4):
            value = sum(data[4 * word + b] << (8 * b) for b in range(4))
            scenario.op(phase, cycle, 1, weight_address(bank, row, word), value)
            cycle += spacing
    return cycle


def write_settings(scenario, shift_in, shift_hid, shift_out, threshold, run, bank=0):
    scenario.op(0, 0, 1, tm.SHIFT_IN, shift_in)
    scenario.op(0, 0, 1, tm.SHIFT_HID, shift_hid)
    scenario.op(0, 0, 1, tm.SHIFT_OUT, shift_out)
    scenario.op(0, 0, 1, tm.THRESHOLD, threshold & 0xFFFF)
    scenario.op(0, 0, 1, tm.CTRL, run | bank << 4)


def final_reads(scenario):
    for name in tm.COUNTERS:
        scenario.op(2, 0, 0, counter_address(name))
    for address in (tm.CTRL, tm.SHIFT_IN, tm.SHIFT_HID, tm.SHIFT_OUT, tm.THRESHOLD, tm.INFO):
        scenario.op(2, 0, 0, address)


def random_word(rng, density=0.6):
    return sum(1 << s for s in range(64) if rng.random() < density)


# model runs
def simulate(scenario, timing=None):
    model = tm.Model(timing=timing)
    decisions = model.run(scenario.stimulus(), scenario.ops, scenario.end)
    return model, decisions


def gate_log(scenario):
    """Gating edges and bin numbers from a run without hodoscope words."""
    saved = {c: dict(v) for c, v in scenario.stim.items()}
    for value in scenario.stim.values():
        value.pop("hodo", None)
    model = tm.Model()
    model.run(scenario.stimulus(), [op for op in scenario.ops if op["phase"] == 0], scenario.end)
    scenario.stim = saved
    return model.gate_log


def place_hodo(scenario, early, skip=(), word=None):
    """Send each gated bin's word early bins ahead (1 to 4), clear of every gating edge."""
    log = gate_log(scenario)
    edges = [g for g, _ in log]
    seen = set()
    for index, (gating, number) in enumerate(log):
        if number in seen or number in skip:
            continue
        seen.add(number)
        ahead = early(scenario.rng)
        wanted = gating - 11 - 16 * (ahead - 1)
        for cycle in list(range(wanted, wanted - 40, -1)) + list(range(wanted + 1, gating - 4)):
            clear = not any(cycle - 2 <= g <= cycle + 4 for g in edges)
            gated = [n for g, n in log if g <= cycle - 2]
            reach = not gated or 1 <= (number - gated[-1]) % 65536 <= tm.HODO_REACH
            if cycle >= 0 and clear and reach and "hodo" not in scenario.stim.get(cycle, {}):
                break
        else:
            raise ValueError("no free cycle for the hodoscope word of bin %d" % number)
        scenario.hodo(cycle, number, word(scenario.rng) if word else random_word(scenario.rng))


def check_flags(model, name):
    if model.flags:
        for cycle, text in model.flags[:10]:
            print("  %s: cycle %d: %s" % (name, cycle, text))
        raise SystemExit("%s: %d expectations depend on RTL latencies" % (name, len(model.flags)))


# runs
def workload():
    s = Scenario("workload", 11)
    load_tables(s, track_table)
    s.rng.seed(12)
    write_bank(s, 0, random_bank(s.rng))
    write_settings(s, shift_in=3, shift_hid=7, shift_out=4, threshold=0, run=1)
    base = 65400
    bins = 240
    for i in range(bins):
        s.bin(16 * i, base + i, occupancy=0.12)
    s.end = 16 * bins + 200
    place_hodo(s, early=lambda r: r.randint(1, 3), skip={(base + i) & 0xFFFF for i in range(5, bins, 19)})

    # accept every 26 bins, at an age up to 60 cycles, with a short throttle
    for i in range(12, bins - 4, 30):
        close = 16 * i + 15
        s.accept(close + s.rng.randint(8, 60), base + i, s.rng.randint(1, 385), s.rng.randint(0, 24))
    s.accept(16 * 20 + 15 + 20, base + 18)
    s.end = 16 * bins + 600

    tune_threshold(s)
    final_reads(s)
    return s


def tune_threshold(s):
    """Set the setup threshold to the median score, so about half the bins trigger."""
    _, decisions = simulate(s)
    scores = sorted(d["score"] for d in decisions)
    threshold = scores[len(scores) // 2]
    for op in s.ops:
        if op["addr"] == tm.THRESHOLD and op["phase"] == 0:
            op["data"] = threshold & 0xFFFF


def config():
    s = Scenario("config", 21)
    load_tables(s, lambda rng, group: random_table(rng))
    banks = [random_bank(s.rng, spread=100) for _ in range(tm.BANKS)]
    for bank, rows in enumerate(banks):
        write_bank(s, bank, rows)
    write_settings(s, shift_in=5, shift_hid=8, shift_out=6, threshold=-200, run=1)
    s.op(0, 0, 0, tm.INFO)

    # register write then read, partial strobes, unmapped addresses
    s.op(0, 0, 1, tm.THRESHOLD, 0x12345678, 0x1)
    s.op(0, 0, 0, tm.THRESHOLD)
    s.op(0, 0, 1, tm.THRESHOLD, 0xFFFFFF38, 0x3)
    s.op(0, 0, 0, tm.THRESHOLD)
    s.op(0, 0, 1, tm.SHIFT_HID, 0xFFFFFFE8, 0xE)
    s.op(0, 0, 0, tm.SHIFT_HID)
    s.op(0, 0, 1, tm.SHIFT_HID, 0x28, 0x1)
    s.op(0, 0, 0, tm.SHIFT_HID)
    for address in (0x0018, 0x00FC, 0x0124, 0x3FFC, 0x8800, 0xFFFC):
        s.op(0, 0, 1, address, 0xDEADBEEF)
        s.op(0, 0, 0, address)
    for group in (4, 7):
        s.op(0, 0, 1, table_address(3, group, 5), 7)
        s.op(0, 0, 0, table_address(3, group, 5))
    for tile, group, entry in ((0, 0, 0), (7, 3, 63), (5, 2, 21)):
        s.op(0, 0, 0, table_address(tile, group, entry))
    for bank, row, word in ((0, 0, 0), (7, 12, 3), (3, 5, 2)):
        s.op(0, 0, 0, weight_address(bank, row, word))

    # segments of traffic with a new configuration in each gap
    cycle = 0
    number = 700
    for segment in range(6):
        for _ in range(12):
            cycle = s.bin(cycle, number, occupancy=s.rng.choice([0.05, 0.15, 0.3]))
            number += 1
        cycle += 24
        s.op(1, cycle, 1, tm.CTRL, 1 | (segment + 1) % tm.BANKS << 4)
        cycle += OP_SPACING
        s.op(1, cycle, 1, tm.SHIFT_IN, s.rng.randint(0, 8))
        cycle += OP_SPACING
        s.op(1, cycle, 1, tm.SHIFT_HID, s.rng.randint(4, 12))
        cycle += OP_SPACING
        s.op(1, cycle, 1, tm.SHIFT_OUT, s.rng.randint(0, 8))
        cycle += OP_SPACING
        s.op(1, cycle, 1, tm.THRESHOLD, s.rng.randint(-3000, 3000) & 0xFFFF)
        cycle += OP_SPACING
        for _ in range(2):
            tile, group, entry = s.rng.randrange(8), s.rng.randrange(4), s.rng.randrange(64)
            s.op(1, cycle, 1, table_address(tile, group, entry), s.rng.randint(-16, 15) & 31)
            cycle += OP_SPACING
            s.op(1, cycle, 0, table_address(tile, group, entry))
            cycle += OP_SPACING
        if segment == 3:
            for name in tm.COUNTERS:
                s.op(1, cycle, 0, counter_address(name))
                cycle += OP_SPACING
                s.op(1, cycle, 1, counter_address(name), 0)
                cycle += OP_SPACING
        s.op(1, cycle, 0, tm.CTRL)
        cycle += OP_SPACING
        cycle += cycle % 2
    s.end = cycle + 200
    place_hodo(s, early=lambda r: r.randint(1, 3), word=lambda r: random_word(r, r.choice([0.2, 0.6, 1.0])))
    final_reads(s)
    return s


def common_setup(s, run=1, shift_in=3):
    load_tables(s, track_table)
    s.rng.seed(s.rng.randrange(1 << 30))
    write_bank(s, 0, random_bank(s.rng))
    write_settings(s, shift_in=shift_in, shift_hid=7, shift_out=4, threshold=100, run=run)


def framing():
    s = Scenario("framing", 31)
    common_setup(s)
    cycle = 0
    number = 300
    for _ in range(9):
        cycle = s.bin(cycle, number, 0.12)
        number += 1

    # lost layer 15
    cycle = s.bin(cycle, number, 0.12, layers=range(15))
    number += 1
    cycle = s.bin(cycle, number, 0.12)
    number += 1

    cycle += 24

    # repeated layer
    cycle = s.bin(cycle, number, 0.12, layers=list(range(6)) + list(range(5, 16)))
    number += 1

    cycle += 24

    # gap in hit_bin, between bins and inside one
    number += 1
    cycle = s.bin(cycle, number, 0.12)
    number += 1
    # Four idle cycles keep bin 315 clear of a full queue for every pass start in the latitude.
    cycle = s.bin(cycle, number, 0.12, layers=range(8)) + 4
    number += 1
    cycle = s.bin(cycle, number, 0.12, layers=range(8, 16))
    number += 1
    cycle += 24

    # idle cycles inside a bin keep it open
    cycle = s.bin(cycle, number, 0.12, gaps={3: 5, 9: 1})
    number += 1

    # layer 15 then idle, then a bin that begins late
    cycle = s.bin(cycle, number, 0.12) + 7
    number += 1
    cycle = s.bin(cycle, number, 0.12, layers=range(4, 16))
    number += 1
    for _ in range(9):
        cycle = s.bin(cycle, number, 0.0)
        number += 1

    # two bins closed one cycle apart fit the queue
    cycle += 24
    cycle = s.bin(cycle, number, 0.0, layers=[15])
    number += 1
    cycle = s.bin(cycle, number, 0.0, layers=[15]) + 60
    number += 1

    # Seven empty bins with one number close back to back, so the queue must drop exactly five
    # whichever cycle the RTL starts a pass in. No word is sent for them, so all seven score alike.
    burst = number
    for _ in range(7):
        cycle = s.bin(cycle, burst, 0.0, layers=[15])
    number += 1
    cycle += 40
    for _ in range(4):
        cycle = s.bin(cycle, number, 0.12)
        number += 1
    s.end = cycle + 200
    place_hodo(s, early=lambda r: r.randint(1, 3), skip={burst})
    tune_threshold(s)
    final_reads(s)
    return s


def readout_run():
    s = Scenario("readout", 41)
    common_setup(s)
    base = 2000
    bins = 150
    for i in range(bins):
        s.bin(16 * i, base + i, 0.15)
    s.end = 16 * bins + 600

    def close(i):
        return 16 * i + 15

    # accept right after reset, before any bin is written
    s.accept(3, base + 7)

    # at the age limit with the receiver at its budget, then one cycle too old
    clean_stall, budget = receiver_budget(s, 9)
    s.accept(close(9) + tm.ACCEPT_AGE_LIMIT, base + 9, 1, clean_stall)
    s.accept(close(9) + tm.ACCEPT_AGE_LIMIT + 120, base + 10)
    s.accept(close(40) + tm.ACCEPT_AGE_LIMIT + 1, base + 40)

    # future bin, then a window already overwritten
    s.accept(close(44) - 40, base + 46)
    s.accept(close(45) + 30, base + 45 - 40)

    # at the age limit, throttled far past the budget
    s.accept(close(50) + tm.ACCEPT_AGE_LIMIT, base + 50, 1, clean_stall + 80)
    s.accept(close(50) + 300, base + 51)

    # young accept, throttled in the middle of the packet
    s.accept(close(100) + 12, base + 100, 200, 30)
    place_hodo(s, early=lambda r: r.randint(1, 3))
    tune_threshold(s)
    final_reads(s)
    s.budget = (clean_stall, budget)
    return s


def receiver_budget(s, index):
    """Longest throttle after the header that no RTL latency in range turns into an overrun."""
    probe = Scenario("probe", 0)
    probe.stim = {c: dict(v) for c, v in s.stim.items()}
    probe.ops = [op for op in s.ops if op["phase"] == 0]
    probe.end = s.end
    accept_cycle = 16 * index + 15 + tm.ACCEPT_AGE_LIMIT
    probe.accept(accept_cycle, 2000 + index, 1, 0)
    model, _ = simulate(probe)
    packet = model.packets[-1]
    nominal = None
    clean = None
    for stall in range(0, 400):
        low = model.transfer_edges(accept_cycle, model.latitude.readout_start[0], 1, stall, 0)
        high = model.transfer_edges(accept_cycle, model.latitude.readout_start[1], 1, stall,
                                    model.latitude.ready_bubble)
        for edges, name in ((low, "nominal"), (high, "clean")):
            bad = False
            for i, instance in enumerate(packet.slots):
                for pair in range(8):
                    check = edges[1 + 6 * (8 * i + pair)]
                    if instance.reopened is not None and check + 1 >= instance.reopened:
                        bad = True
            if not bad:
                if name == "nominal":
                    nominal = stall
                else:
                    clean = stall
    return clean, nominal


def hodoscope():
    s = Scenario("hodoscope", 51)
    common_setup(s)
    base = 5000
    bins = 40
    for i in range(bins):
        s.bin(16 * i, base + i, 0.15)
    s.end = 16 * bins + 200

    # words before any bin is gated are in reach, even a far one
    s.hodo(0, base + 1003, random_word(s.rng))
    s.hodo(1, base + 2, random_word(s.rng))

    special = {base + 10, base + 12, base + 14, base + 20, base + 21, base + 25}
    place_hodo(s, early=lambda r: r.randint(1, 4), skip=special | {base + 2},
               word=lambda r: random_word(r, r.choice([0.0, 0.3, 0.7, 1.0])))

    def gating(i):
        return 16 * i + 15 + 1 + tm.GATE_AFTER_MARKER

    def free(cycle):
        while "hodo" in s.stim.get(cycle, {}) or any(cycle - 2 <= gating(i) <= cycle + 4 for i in range(bins)):
            cycle -= 1
        return cycle

    # five bins early is out of reach; the word is resent in reach
    s.hodo(free(gating(10) - 11 - 16 * 4), base + 10, random_word(s.rng))
    s.hodo(free(gating(10) - 11 - 16 * 1), base + 10, random_word(s.rng))

    # a word for a bin already gated
    s.hodo(free(gating(12) + 11), base + 12, random_word(s.rng))

    # a later word replaces the first
    s.hodo(free(gating(14) - 11 - 32), base + 14, (1 << 64) - 1)
    s.hodo(free(gating(14) - 11), base + 14, 0x5555_0000_FFFF_0003)

    # missing words: 20 and 21 never sent, 25 sent too late
    s.hodo(free(gating(25) + 6), base + 25, random_word(s.rng))
    tune_threshold(s)
    final_reads(s)
    return s


def live_writes():
    s = Scenario("live_writes", 61)
    common_setup(s, run=0, shift_in=1)
    banks = [random_bank(s.rng) for _ in range(3)]
    for bank in (1, 2):
        write_bank(s, bank, banks[bank])

    # odd bins carry one idle cycle, so INT8 loads fall on both parities
    cycle = 0
    number = 900
    starts = []
    for i in range(330):
        starts.append(cycle)
        gaps = {7: 14} if i == 2 else ({7: 1} if i % 2 else ())
        cycle = s.bin(cycle, number, 0.04, gaps=gaps)
        number += 1
    s.end = cycle + 200

    # set run while hits stream, in the long gap of bin 2
    s.op(1, starts[2] + 12 + starts[2] % 2, 1, tm.CTRL, 1)

    pilot = tm.Model()
    pilot.run(s.stimulus(), [op for op in s.ops], s.end)
    loads = sorted(p["load"] for p in pilot.passes)
    next_free = starts[12]

    def at_offset(offset, spacing=OP_SPACING):
        nonlocal next_free
        for load in loads:
            apply_edge = load + offset
            if apply_edge - 1 >= next_free and (apply_edge - 1) % 2 == 0:
                next_free = apply_edge - 1 + spacing
                return apply_edge - 1
        raise ValueError("ran out of bins for live writes")

    # settings landing in each cycle of a pass
    plan = [(tm.SHIFT_IN, (1, 3)), (tm.SHIFT_HID, (6, 8)), (tm.SHIFT_OUT, (2, 5)),
            (tm.THRESHOLD, (0, 600))]
    for address, values in plan:
        for k, offset in enumerate(range(-2, 14)):
            s.op(1, at_offset(offset), 1, address, values[(k + 1) % 2])

    # table entries used in the layers around the write
    for k in range(16):
        write = at_offset(k)
        tile = k % tm.OCTANTS
        for capture in range(write + 1, write + 6):
            hit = s.stim.get(capture, {}).get("hit")
            if hit is not None:
                layer, bin_number, words = hit
                words = list(words)
                words[tile] = (words[tile] & ~(0x3F << 20)) | (0b011011 << 20)
                s.hit(capture, layer, bin_number, words)
        layer = s.stim.get(write + 3, {}).get("hit", (0,))[0]
        entry = tm.table_index(3, 2, 1)
        s.op(1, write, 1, table_address(tile, tm.layer_group(layer), entry), (15 if k % 2 else -16) & 31)

    # rows of a bank no pass uses, then switch to it
    for bank in (1, 2):
        for row in (s.rng.randrange(tm.HIDDEN), tm.HIDDEN):
            data = random_bank(s.rng)[row]
            for word in range(4):
                value = sum(data[4 * word + b] << (8 * b) for b in range(4))
                s.op(1, at_offset(s.rng.randint(-2, 13), WEIGHT_SPACING), 1, weight_address(bank, row, word), value)
            s.op(1, at_offset(s.rng.randint(-2, 13)), 0, weight_address(bank, row, 3))
        s.op(1, at_offset(s.rng.randint(-2, 13)), 1, tm.CTRL, 1 | bank << 4)
    place_hodo(s, early=lambda r: r.randint(1, 3), word=lambda r: (1 << 64) - 1)
    final_reads(s)
    return s


def incomplete_bin():
    s = Scenario("incomplete_bin", 71)
    common_setup(s)
    cycle = 0
    number = 1200
    closes = {}

    def place(layers=range(16), occupancy=0.2, idle=0, gaps=()):
        nonlocal cycle, number
        cycle = s.bin(cycle, number, occupancy, layers=layers, gaps=gaps)
        closes[number] = cycle - 1
        cycle += idle
        number += 1

    for _ in range(10):
        place()
    place(range(10), idle=24)
    place(range(4, 16), idle=24)
    place([15], idle=24)
    place()
    first = number - 1
    for _ in range(26):
        place()
    place(range(7), idle=24)
    # Six idle cycles after layer 7 keep the third close clear of a full queue for every pass start.
    place(list(range(3, 8)) + list(range(6, 16)), idle=24, gaps={7: 6})
    place()
    second = number - 1
    for _ in range(28):
        place()
    s.end = cycle + 600

    s.accept(closes[first] + 20, first)
    s.accept(closes[first + 1] + 30, first + 1 - 0)
    s.accept(closes[second] + 40, second, 100, 10)
    place_hodo(s, early=lambda r: r.randint(1, 3))
    tune_threshold(s)
    final_reads(s)
    return s


RUNS = [workload, config, framing, readout_run, hodoscope, live_writes, incomplete_bin]


# sensitivity: a change of a contract latency must change what the bench sees
def sensitivity(scenario, decisions):
    result = {}
    for name, values in (("table_capture", (2, 4)), ("settings_load", (1, 3))):
        changed = 0
        for value in values:
            model, other = simulate(scenario, tm.Timing(**{name: value}))
            if [(d["bin"], d["score"], d["trigger"]) for d in other] != \
               [(d["bin"], d["score"], d["trigger"]) for d in decisions]:
                changed += 1
        result[name] = changed
    return result


# files
def write_file(path, width, records, note):
    digits = width // 4
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_vectors.py (%s); %s\n" % (COMMAND, note))
        handle.write("%0*x\n" % (digits, records[0]))
        for value in records[1:]:
            handle.write("%0*x\n" % (digits, value))


def stim_record(inputs):
    value = 0
    if inputs.get("hit"):
        layer, number, words = inputs["hit"]
        for o, word in enumerate(words):
            value |= word << (48 * o)
        value |= number << 384 | layer << 400 | 1 << 404
    if inputs.get("hodo"):
        number, word = inputs["hodo"]
        value |= word << 408 | number << 472 | 1 << 488
    if inputs.get("accept"):
        number = inputs["accept"][0]
        value |= number << 492 | 1 << 508
    return value


def axi_record(op, response):
    resp, rdata = response
    value = op["cycle"] if op["phase"] == 1 else 0
    value |= op["addr"] << 32 | op["data"] << 48 | op["strb"] << 80
    value |= op["write"] << 84 | op["phase"] << 85
    value |= resp << 120
    if not op["write"]:
        value |= (rdata & 0xFFFFFFFF) << 88 | 1 << 122
    return value


def emit(scenario, model, decisions, out):
    name = scenario.name
    stimulus = scenario.stimulus()
    note = "run %s" % name
    if len(stimulus) > LIMITS["stim"] or len(scenario.ops) > LIMITS["axi"] or \
       len(decisions) > LIMITS["dec"] or len(model.packets) > LIMITS["pkt"]:
        raise SystemExit("%s: run exceeds the bench's array sizes" % name)
    stim = [len(stimulus) | scenario.end << 32] + [stim_record(c or {}) for c in stimulus]
    write_file(os.path.join(out, name + "_stim.hex"), 512, stim, note)
    axi = [len(scenario.ops)] + [axi_record(op, r) for op, r in zip(scenario.ops, model.responses)]
    write_file(os.path.join(out, name + "_axi.hex"), 128, axi, note)
    dec = [len(decisions)] + [d["bin"] | (d["score"] & 0xFFFF) << 16 | d["trigger"] << 32 for d in decisions]
    write_file(os.path.join(out, name + "_dec.hex"), 64, dec, note)
    pkt = [len(model.packets)] + [p.bin | p.stall_after << 16 | p.stall_cycles << 32 for p in model.packets]
    write_file(os.path.join(out, name + "_pkt.hex"), 64, pkt, note)
    beats = [tm.PACKET_BEATS * len(model.packets)]
    for p in model.packets:
        beats += [data | mask << 128 for data, mask in zip(p.beats, p.masks)]
    write_file(os.path.join(out, name + "_beat.hex"), 256, beats, note)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for make in RUNS:
        scenario = make()
        if args.only and scenario.name not in args.only:
            continue
        print("%s: simulating %d cycles" % (scenario.name, scenario.end), flush=True)
        model, decisions = simulate(scenario)
        while scenario.name == "workload" and model.flags:
            for cycle, text in model.flags:
                if "accept" in text and "accept" in scenario.stim.get(cycle, {}):
                    print("  drops the accept in cycle %d (%s)" % (cycle, text))
                    del scenario.stim[cycle]["accept"]
                else:
                    check_flags(model, scenario.name)
            model, decisions = simulate(scenario)
        check_flags(model, scenario.name)
        counters = {n: model.counter_value(n, scenario.end + 2) for n in tm.COUNTERS}
        print("  decisions %d, triggers %d, packets %d, axi %d" % (
            len(decisions), sum(d["trigger"] for d in decisions), len(model.packets), len(scenario.ops)))
        print("  counters " + " ".join("%s=%d" % (k, v) for k, v in counters.items() if v))
        if scenario.name == "readout":
            print("  receiver budget at the age limit: %d cycles (fastest RTL), %d cycles (whole latency range)"
                  % (scenario.budget[1], scenario.budget[0]))
        if scenario.name == "live_writes":
            print("  latency changes that alter decisions: %s" % sensitivity(scenario, decisions))
        emit(scenario, model, decisions, args.out)
    print("done")


if __name__ == "__main__":
    main()
