"""Gila-TTP reference model"""

import pathlib
import re
from dataclasses import dataclass, field


# Read the table group count from the RTL package, so the model and the design never differ in it
def _package_constant(name):
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "ttp_pkg.sv"
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise RuntimeError(f"{name} not found in {package}")
    return int(found[1])


# sizes
OCTANTS = 8
WIRES = 24
LAYERS = 16
LAYER_GROUPS = _package_constant("LAYER_GROUPS")
TABLE_ENTRIES = 64
SUBSECTORS = 4
SECTORS = 16
HIDDEN = 12
BANKS = 8
ROWS = 16
ROW_BYTES = 16
SLOTS = 32
WINDOW_BINS = 8
BIN_SUM_BITS = 12
WINDOW_BITS = 15

# rules with a figure
BIN_CYCLES = 16
ACCEPT_AGE_LIMIT = 64
HODO_BUFFER = 4
HODO_REACH = 4
QUEUE_DEPTH = 2
PASS_SPACING = 16
HEAD_RELEASE = 14
PACKET_BEATS = 386
BEATS_PER_LAYER = 3
COUNTER_MAX = 0xFFFF

# pipeline offsets from the close marker in the hit input register
GATE_AFTER_MARKER = 7
INT8_AFTER_MARKER = 8

# register map
CTRL = 0x0000
SHIFT_IN = 0x0004
SHIFT_HID = 0x0008
SHIFT_OUT = 0x000C
THRESHOLD = 0x0010
INFO = 0x0014
COUNTERS = [
    "FRAMING_ERRORS", "HODO_MISSING", "HODO_DROPPED", "CLASS_DROPPED",
    "ACCEPT_TAKEN", "ACCEPT_BUSY", "ACCEPT_INCOMPLETE", "ACCEPT_LATE",
    "READOUT_OVERRUNS",
]
COUNTER_BASE = 0x0100
TABLE_BASE = 0x4000
WEIGHT_BASE = 0x8000
OKAY = 0
SLVERR = 2


# signed arithmetic
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat8(value):
    return saturate(value, 8)


def sat16(value):
    return saturate(value, 16)


def asr(value, shift):
    # Python's >> on int floors, which is an arithmetic right shift
    return value >> shift


def signed8(byte):
    return byte - 256 if byte & 0x80 else byte


def signed5(value):
    return wrap(value, 5)


# tile function
def layer_group(layer):
    return layer * LAYER_GROUPS // LAYERS


def wire_codes(word):
    return [(word >> (2 * w)) & 3 for w in range(WIRES)]


def table_index(left, own, right):
    return (left << 4) | (own << 2) | right


def tile_partials(codes, left, right, table):
    """Sub-sector sums of one layer of one tile; table is the group's 64 scores."""
    partials = [0] * SUBSECTORS
    for w in range(WIRES):
        west = left if w == 0 else codes[w - 1]
        east = right if w == WIRES - 1 else codes[w + 1]
        score = table[table_index(west, codes[w], east)]
        if score is None:
            raise ValueError("table entry used before it was written")
        partials[w // (WIRES // SUBSECTORS)] += score
    return partials


def edge_wires(octant_words):
    """Left and right neighbour codes of each octant (ring of eight)."""
    lefts = []
    rights = []
    for o in range(OCTANTS):
        lefts.append((octant_words[(o - 1) % OCTANTS] >> (2 * (WIRES - 1))) & 3)
        rights.append(octant_words[(o + 1) % OCTANTS] & 3)
    return lefts, rights


class Tile:
    def __init__(self):
        self.acc = [0] * SUBSECTORS
        self.window = [0] * SUBSECTORS
        self.history = [[0] * WINDOW_BINS for _ in range(SUBSECTORS)]

    def step(self, partials, valid, close, run):
        """One accumulate-stage cycle; returns the window after a close, else None."""
        p = partials if (valid and run) else [0] * SUBSECTORS
        if not close:
            self.acc = [wrap(a + x, BIN_SUM_BITS) for a, x in zip(self.acc, p)]
            return None
        for s in range(SUBSECTORS):
            if run:
                oldest = self.history[s][WINDOW_BINS - 1]
                self.window[s] = wrap(self.window[s] + self.acc[s] - oldest, WINDOW_BITS)
                self.history[s] = [self.acc[s]] + self.history[s][:WINDOW_BINS - 1]
            else:
                self.window[s] = 0
                self.history[s] = [0] * WINDOW_BINS
        self.acc = [wrap(x, BIN_SUM_BITS) for x in p]
        return list(self.window)


# classifier function
def gate(windows, hodo_word):
    """Sixteen sector sums from 32 sub-sector windows; hodo_word None closes every gate."""
    gated = []
    for k in range(OCTANTS * SUBSECTORS):
        open_gate = hodo_word is not None and ((hodo_word >> (2 * k)) & 3) != 0
        gated.append(windows[k] if open_gate else 0)
    return [wrap(gated[2 * j] + gated[2 * j + 1], 16) for j in range(SECTORS)]


def to_int8(sectors, shift_in):
    return [sat8(asr(s, shift_in)) for s in sectors]


def classify(x, w1, w2, shift_hid, shift_out, threshold):
    """Score and trigger of one pass; w1 is 12 rows of 16 INT8, w2 is 12 INT8."""
    hidden = []
    for k in range(HIDDEN):
        a = wrap(sum(w1[k][j] * x[j] for j in range(SECTORS)), 24)
        hidden.append(sat8(asr(max(a, 0), shift_hid)))
    o = wrap(sum(w2[k] * hidden[k] for k in range(HIDDEN)), 24)
    score = sat16(asr(o, shift_out))
    return score, int(score >= threshold)


# RTL latencies left free, as ranges the vectors must not depend on
@dataclass
class Latitude:
    hodo_lag: tuple = (1, 2)
    pass_delay: tuple = (1, 5)
    readout_start: tuple = (2, 16)
    row_lead: int = 8
    ready_bubble: int = 2
    readout_end: int = 4
    history_lag: int = 4
    decision_latency: int = 80
    margin: int = 4


@dataclass
class Timing:
    """Contract latencies; the generator perturbs them to show that a test sees a change."""
    table_capture: int = 3
    settings_load: int = 2


@dataclass
class Packet:
    bin: int
    accept_cycle: int
    stall_after: int
    stall_cycles: int
    sequence: int
    slots: list = field(default_factory=list)
    first_edge: list = field(default_factory=list)
    last_edge: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    masks: list = field(default_factory=list)
    overrun: object = 0


class Instance:
    """One bin's use of a history slot, from its first received layer."""

    def __init__(self, number, opened):
        self.bin = number
        self.opened = opened
        self.reopened = None
        self.closed = None
        self.close_time = None
        self.mask = 0
        self.data = {}


class Model:
    def __init__(self, latitude=None, timing=None):
        self.latitude = latitude or Latitude()
        self.timing = timing or Timing()

        # configuration
        self.tables = [[[None] * TABLE_ENTRIES for _ in range(LAYER_GROUPS)] for _ in range(OCTANTS)]
        self.pending_tables = []
        self.weights = [[[None] * ROW_BYTES for _ in range(ROWS)] for _ in range(BANKS)]
        self.weight_writes = [[] for _ in range(BANKS)]
        self.staging = [0] * ROW_BYTES
        self.registers = {"run": 0, "bank": 0, "shift_in": 0, "shift_hid": 0,
                          "shift_out": 0, "threshold": 0}
        self.run_changes = []
        self.counter_events = {name: [] for name in COUNTERS}
        self.counter_clears = []

        # trigger path
        self.tiles = [Tile() for _ in range(OCTANTS)]
        self.open_bin = None
        self.previous_layer = None
        self.layer15_pending = False
        self.gates = {}
        self.loads = {}
        self.hodo_entries = [None] * HODO_BUFFER
        self.last_gated = None
        self.gate_edges = []
        self.gate_log = []
        self.pending_hodo = {}
        self.hodo_captures = []
        self.passes = []
        self.marker_edges = []

        # history and readout
        self.slots = [[] for _ in range(SLOTS)]
        self.packets = []
        self.sequence = 0
        self.window_checks = []

        self.responses = []
        self.flags = []

    # events and counters
    def count(self, name, cycle):
        self.counter_events[name].append(cycle)

    def counter_value(self, name, cycle):
        """Counter as read at an edge: events before it, after the last clear that applied."""
        clears = [c for c in self.counter_clears if c[1] == name and c[0] < cycle]
        start = clears[-1][0] if clears else -(1 << 30)
        events = sum(1 for e in self.counter_events[name] if start <= e < cycle)
        if name == "ACCEPT_TAKEN":
            return events & COUNTER_MAX
        return min(COUNTER_MAX, events)

    def flag(self, cycle, text):
        self.flags.append((cycle, text))

    # AXI register file
    def access(self, op, cycle):
        address = op["addr"]
        write = op["write"]
        data = op.get("data", 0)
        strobe = op.get("strb", 0xF)
        word = address & ~3

        def merge(old, width):
            new = old
            for byte in range(4):
                if strobe >> byte & 1:
                    mask = 0xFF << (8 * byte)
                    new = (new & ~mask) | (data & mask)
            return new & ((1 << width) - 1)

        reg = self.registers
        if word == CTRL:
            if write:
                value = merge(reg["run"] | reg["bank"] << 4, 7)
                if (value & 1) != reg["run"]:
                    self.run_changes.append((cycle, value & 1))
                reg["run"] = value & 1
                reg["bank"] = (value >> 4) & 7
                return OKAY, 0
            return OKAY, reg["run"] | reg["bank"] << 4
        simple = {SHIFT_IN: ("shift_in", 4), SHIFT_HID: ("shift_hid", 5),
                  SHIFT_OUT: ("shift_out", 5)}
        if word in simple:
            name, width = simple[word]
            if write:
                reg[name] = merge(reg[name], width)
                return OKAY, 0
            return OKAY, reg[name]
        if word == THRESHOLD:
            if write:
                reg["threshold"] = wrap(merge(reg["threshold"] & 0xFFFF, 16), 16)
                return OKAY, 0
            return OKAY, reg["threshold"] & 0xFFFF
        if word == INFO:
            if write:
                raise ValueError("writes to INFO are not generated")
            return OKAY, LAYER_GROUPS
        if COUNTER_BASE <= word < COUNTER_BASE + 4 * len(COUNTERS):
            name = COUNTERS[(word - COUNTER_BASE) // 4]
            if write:
                self.counter_clears.append((cycle, name))
                return OKAY, 0
            return OKAY, ("counter", name, cycle)
        if TABLE_BASE <= word < WEIGHT_BASE:
            tile = (word >> 11) & 7
            group = (word >> 8) & 7
            entry = (word >> 2) & 63
            if group >= LAYER_GROUPS:
                return SLVERR, 0
            if write:
                if strobe & 1:
                    value = signed5(data & 31)
                    self.pending_tables.append((cycle - 1 + self.timing.table_capture, tile, group, entry, value))
                return OKAY, 0
            latest = self.tables[tile][group][entry]
            for _, t, g, e, value in self.pending_tables:
                if (t, g, e) == (tile, group, entry):
                    latest = value
            if latest is None:
                raise ValueError("read of a table entry never written")
            return OKAY, latest & 31
        if WEIGHT_BASE <= word < WEIGHT_BASE + (BANKS * ROWS * 4 << 2):
            bank = (word >> 8) & 7
            row = (word >> 4) & 15
            index = (word >> 2) & 3
            if write:
                for byte in range(4):
                    if strobe >> byte & 1:
                        self.staging[4 * index + byte] = (data >> (8 * byte)) & 0xFF
                if index == 3:
                    self.weights[bank][row] = list(self.staging)
                    self.weight_writes[bank].append(cycle)
                return OKAY, 0
            row_bytes = self.weights[bank][row]
            if any(b is None for b in row_bytes[4 * index:4 * index + 4]):
                raise ValueError("read of a weight row never written")
            return OKAY, sum(row_bytes[4 * index + b] << (8 * b) for b in range(4))
        return SLVERR, 0

    # hodoscope buffer
    def hodo_write(self, number, word, cycle):
        reach = self.last_gated is None or 1 <= (number - self.last_gated) % 65536 <= HODO_REACH
        if not reach:
            self.count("HODO_DROPPED", cycle)
            return
        self.hodo_entries[number % HODO_BUFFER] = (number, word)

    def hodo_lookup(self, number):
        entry = self.hodo_entries[number % HODO_BUFFER]
        self.last_gated = number
        if entry is not None and entry[0] == number:
            self.hodo_entries[number % HODO_BUFFER] = None
            return entry[1]
        return None

    # framing and history
    def current_instance(self, number):
        slot = self.slots[number % SLOTS]
        return slot[-1] if slot else None

    def feed(self, cycle, hit):
        marker = None
        if self.layer15_pending:
            marker = ("a", self.open_bin)
            self.close_instance(self.open_bin, cycle, cycle - 1)
            self.open_bin = None
            self.layer15_pending = False

        first = False
        if hit is not None:
            layer, number, words = hit
            follows = (self.open_bin is not None and layer == self.previous_layer + 1
                       and number == self.open_bin)
            if self.open_bin is not None and not follows:
                marker = ("b", self.open_bin)
                self.close_instance(self.open_bin, cycle, cycle)
                self.count("FRAMING_ERRORS", cycle)
                self.open_bin = None
            if not follows:
                self.open_bin = number
                first = True
                slot = self.slots[number % SLOTS]
                if slot:
                    slot[-1].reopened = cycle
                slot.append(Instance(number, cycle))
            instance = self.slots[number % SLOTS][-1]
            instance.mask |= 1 << layer
            instance.data[layer] = sum(w << (48 * o) for o, w in enumerate(words))
            self.previous_layer = layer
            if layer == LAYERS - 1:
                self.layer15_pending = True
        return marker, first

    def close_instance(self, number, marker_cycle, close_time):
        instance = self.slots[number % SLOTS][-1]
        instance.closed = marker_cycle
        instance.close_time = close_time

    # one core edge
    def edge(self, cycle, inputs):
        lat = self.latitude

        # load the INT8 register and capture the settings
        if cycle in self.loads:
            for number, sectors, run in self.loads.pop(cycle):
                self.passes.append({"load": cycle, "bin": number, "sectors": sectors, "run": run})

        # gate the collected windows
        if cycle in self.gates:
            for number, windows, run in self.gates.pop(cycle):
                word = self.hodo_lookup(number)
                self.gate_edges.append(cycle)
                self.gate_log.append((cycle, number))
                if word is None:
                    self.count("HODO_MISSING", cycle)
                sectors = gate(windows, word)
                self.loads.setdefault(cycle + INT8_AFTER_MARKER - GATE_AFTER_MARKER, []).append(
                    (number, sectors, run))

        # write hodoscope words into the buffer
        for number, word in self.pending_hodo.pop(cycle, []):
            self.hodo_write(number, word, cycle)

        # check an accept
        if inputs.get("accept") is not None:
            self.accept(cycle, *inputs["accept"])

        # frame the layer and run the tiles
        hit = inputs.get("hit")
        marker, _ = self.feed(cycle, hit)
        self.tables_for_capture(cycle)
        run = self.registers["run"]
        if hit is not None:
            layer, _, words = hit
            lefts, rights = edge_wires(words)
            partials = [tile_partials(wire_codes(words[o]), lefts[o], rights[o],
                                      self.tables[o][layer_group(layer)]) for o in range(OCTANTS)]
        else:
            partials = [[0] * SUBSECTORS] * OCTANTS
        if marker is not None or hit is not None:
            self.marker_edges.append(cycle)
        windows = []
        for o in range(OCTANTS):
            result = self.tiles[o].step(partials[o], hit is not None, marker is not None, run)
            if result is not None:
                windows.extend(result)
        if marker is not None:
            self.gates.setdefault(cycle + GATE_AFTER_MARKER, []).append((marker[1], windows, run))

        # capture a hodoscope word
        if inputs.get("hodo") is not None:
            number, word = inputs["hodo"]
            self.hodo_captures.append((cycle, number))
            self.pending_hodo.setdefault(cycle + lat.hodo_lag[0], []).append((number, word))

    def tables_for_capture(self, cycle):
        keep = []
        for item in self.pending_tables:
            effective, tile, group, entry, value = item
            if effective <= cycle:
                self.tables[tile][group][entry] = value
            else:
                keep.append(item)
        self.pending_tables = keep

    def settings_at(self, cycle):
        """Register values that a bin loading the INT8 register at this edge captures."""
        reg = dict(self.initial_registers)
        for apply_edge, name, value in self.setting_log:
            if apply_edge <= cycle + 1 - self.timing.settings_load:
                reg[name] = value
        return reg

    # accept rules
    def accept(self, cycle, number, stall_after, stall_cycles):
        lat = self.latitude
        for packet in self.packets:
            certain_end = packet.first_edge[-1]
            possible_end = packet.last_edge[-1] + lat.readout_end
            if cycle < packet.accept_cycle + lat.margin:
                self.flag(cycle, "accept right after a taken accept")
            if cycle <= certain_end:
                self.count("ACCEPT_BUSY", cycle)
                return
            if cycle <= possible_end + lat.margin:
                self.flag(cycle, "accept near the end of a readout")
                self.count("ACCEPT_BUSY", cycle)
                return

        window = [(number - i) % 65536 for i in range(WINDOW_BINS - 1, -1, -1)]
        complete = self.window_complete(window, cycle, 0)
        if any(self.window_complete(window, cycle, skew) != complete for skew in (-1, 1)):
            self.flag(cycle, "accept near the opening or close of a window bin")
        if not complete:
            self.count("ACCEPT_INCOMPLETE", cycle)
            return
        instance = self.current_instance(number)
        if cycle - instance.close_time > ACCEPT_AGE_LIMIT:
            self.count("ACCEPT_LATE", cycle)
            return

        self.count("ACCEPT_TAKEN", cycle)
        self.sequence = (self.sequence + 1) & 0xFFFF
        packet = Packet(number, cycle, stall_after, stall_cycles, self.sequence)
        packet.slots = [self.current_instance(b) for b in window]
        self.window_checks.append((cycle, packet.slots))
        packet.first_edge = self.transfer_edges(cycle, lat.readout_start[0], stall_after, stall_cycles, 0)
        packet.last_edge = self.transfer_edges(cycle, lat.readout_start[1], stall_after, stall_cycles,
                                               lat.ready_bubble)
        self.packets.append(packet)

    def window_complete(self, window, cycle, skew):
        """Rule 2 as seen at an edge; skew -1 and 1 move every nearby slot event past the edge."""
        lat = self.latitude
        near = lat.margin + lat.history_lag
        for bin_number in window:
            slot = self.slots[bin_number % SLOTS]
            chosen = None
            for instance in slot:
                opened = instance.opened
                if abs(opened - cycle) <= near:
                    opened = cycle + (near + 1 if skew < 0 else -near - 1)
                if opened <= cycle:
                    chosen = instance
            if chosen is None or chosen.bin != bin_number or chosen.closed is None:
                return False
            closed = chosen.closed
            if abs(closed - cycle) <= lat.margin:
                closed = cycle + (lat.margin + 1 if skew < 0 else -lat.margin - 1)
            if closed > cycle:
                return False
        return True

    @staticmethod
    def transfer_edges(cycle, start, stall_after, stall_cycles, bubble):
        edges = []
        presented = cycle + start
        stall = None
        for beat in range(PACKET_BEATS):
            edge = presented
            if stall is not None and stall[0] <= edge <= stall[1]:
                edge = stall[1] + 1 + bubble
            edges.append(edge)
            if beat == stall_after - 1 and stall_cycles > 0:
                stall = (edge + 1, edge + stall_cycles)
            presented = edge + 1
        return edges

    # readout beats, once every later slot opening is known
    def finish_packet(self, packet):
        lat = self.latitude
        full = (1 << 128) - 1
        header = packet.bin | packet.sequence << 16
        beats = [header]
        masks = [full]
        overrun_certain = False
        overrun_possible = False
        lacks = 0
        lacks_mask = 0xFF
        for i, instance in enumerate(packet.slots):
            bin_overrun = False
            if instance.mask != 0xFFFF:
                lacks |= 1 << i
            for pair in range(LAYERS // 2):
                row = i * (LAYERS // 2) + pair
                first_beat = 1 + 6 * row
                check_low = packet.first_edge[first_beat] - lat.row_lead
                check_high = packet.last_edge[first_beat]
                changed = instance.reopened
                if changed is None or check_high + 1 < changed:
                    state = "intact"
                elif check_low > changed + lat.history_lag + 1:
                    state = "overrun"
                else:
                    state = "unknown"
                for layer in (2 * pair, 2 * pair + 1):
                    data = instance.data.get(layer, 0) if instance.mask >> layer & 1 else 0
                    for k in range(BEATS_PER_LAYER):
                        if state == "intact":
                            beats.append((data >> (128 * k)) & full)
                            masks.append(full)
                        elif state == "overrun":
                            beats.append(0)
                            masks.append(full)
                        else:
                            beats.append(0)
                            masks.append(0)
                if state == "overrun":
                    overrun_certain = True
                if state != "intact":
                    overrun_possible = True
                    bin_overrun = True
            if bin_overrun:
                lacks_mask &= ~(1 << i)
        overrun = 1 if overrun_certain else 0
        trailer = packet.bin | overrun << 16 | (lacks & lacks_mask) << 17
        trailer_mask = 0xFFFF | 1 << 16 | lacks_mask << 17 | ((full >> 25) << 25)
        if overrun_possible and not overrun_certain:
            self.flag(packet.accept_cycle, "packet overrun undecided")
        beats.append(trailer)
        masks.append(trailer_mask)
        packet.beats = beats
        packet.masks = masks
        packet.overrun = overrun
        if overrun:
            self.count("READOUT_OVERRUNS", packet.first_edge[-1])

    # classifier queue for every pass delay in the range
    def classify_passes(self, end_cycle):
        lat = self.latitude
        outcomes = set()
        results = {}
        for delay in range(lat.pass_delay[0], lat.pass_delay[1] + 1):
            for pop_first in (True, False):
                kept = self.queue(delay, pop_first)
                outcomes.add(tuple((self.passes[i]["bin"], tuple(self.passes[i]["sectors"]), self.passes[i]["run"])
                                   for i in kept))
                results[(delay, pop_first)] = kept
        if len(outcomes) != 1:
            self.flag(0, "classifier queue outcome depends on the pass start")
        kept = results[(lat.pass_delay[0], True)]
        for item in self.passes:
            reg = self.settings_at(item["load"])
            item["x"] = to_int8(item["sectors"], reg["shift_in"])
            for name in ("bank", "shift_in", "shift_hid", "shift_out", "threshold"):
                item[name] = reg[name]
        decisions = []
        dropped = 0
        for index, item in enumerate(self.passes):
            if index not in kept:
                dropped += 1
                self.count("CLASS_DROPPED", item["load"])
                continue
            if not item["run"]:
                continue
            for change, value in self.run_changes:
                if value == 0 and item["load"] <= change <= item["load"] + lat.decision_latency:
                    self.flag(item["load"], "run cleared while a decision is pending")
            if not self.run_at(item["load"]):
                continue
            for write in self.weight_writes[item["bank"]]:
                if item["load"] - 20 <= write <= item["load"] + lat.decision_latency:
                    self.flag(item["load"], "weight write to a bank in use")
            rows = self.weights[item["bank"]]
            if any(b is None for r in range(HIDDEN + 1) for b in rows[r]):
                raise ValueError("pass uses a weight row never written")
            w1 = [[signed8(rows[k][j]) for j in range(SECTORS)] for k in range(HIDDEN)]
            w2 = [signed8(rows[HIDDEN][k]) for k in range(HIDDEN)]
            score, trigger = classify(item["x"], w1, w2, item["shift_hid"], item["shift_out"],
                                      item["threshold"])
            decisions.append({"bin": item["bin"], "score": score, "trigger": trigger,
                              "load": item["load"], "x": item["x"], "bank": item["bank"]})
        return decisions

    def queue(self, delay, pop_first):
        # The head entry holds the inputs of its pass, so it leaves the queue at the edge after the
        # pass has read its 13th row (HEAD_RELEASE edges after the start), not when the pass starts.
        held = []
        kept = []
        last_start = None
        loads = [(item["load"], index) for index, item in enumerate(self.passes)]
        cycle = loads[0][0] if loads else 0
        position = 0
        while position < len(loads) or held:
            def release():
                if held and held[0][2] is not None and cycle >= held[0][2] + HEAD_RELEASE:
                    held.pop(0)
            if pop_first:
                release()
            while position < len(loads) and loads[position][0] == cycle:
                if len(held) < QUEUE_DEPTH:
                    held.append([loads[position][0], loads[position][1], None])
                position += 1
            if not pop_first:
                release()
            if held and held[0][2] is None and cycle >= held[0][0] + delay and (last_start is None or cycle >= last_start + PASS_SPACING):
                held[0][2] = cycle
                kept.append(held[0][1])
                last_start = cycle
            cycle += 1
        return kept

    def run_at(self, cycle):
        value = 0
        for change, new in self.run_changes:
            if change <= cycle:
                value = new
        return value

    # whole run
    def run(self, stimulus, operations, end_cycle):
        """stimulus: list of per-cycle dicts; operations: AXI operations in issue order."""
        setup_edge = -10
        timed = []
        for op in operations:
            if op["phase"] == 0:
                self.responses.append(self.access(op, setup_edge))
                self.tables_for_capture(setup_edge)
            elif op["phase"] == 1:
                timed.append(op)
        self.initial_registers = dict(self.registers)
        self.setting_log = []
        applies = {}
        for op in timed:
            if op["cycle"] % 2:
                raise ValueError("timed AXI operation on an odd core cycle")
            applies.setdefault(op["cycle"] + 1, []).append(op)

        for cycle in range(end_cycle + 1):
            inputs = stimulus[cycle] if cycle < len(stimulus) and stimulus[cycle] else {}
            self.edge(cycle, inputs)
            for op in applies.get(cycle, []):
                before = dict(self.registers)
                self.responses.append(self.access(op, cycle))
                for name, value in self.registers.items():
                    if before[name] != value:
                        self.setting_log.append((cycle, name, value))
        if self.loads or self.gates:
            raise ValueError("end cycle leaves bins in the pipeline")

        for packet in self.packets:
            self.finish_packet(packet)
            if packet.last_edge[-1] + self.latitude.readout_end >= end_cycle:
                raise ValueError("end cycle cuts a readout short")
        decisions = self.classify_passes(end_cycle)
        if self.passes and self.passes[-1]["load"] + self.latitude.decision_latency >= end_cycle:
            raise ValueError("end cycle cuts the last decision short")
        self.check_margins()

        for op in operations:
            if op["phase"] == 2:
                self.responses.append(self.access(op, end_cycle + 1))
        self.responses = [(resp, self.counter_value(data[1], data[2]) if isinstance(data, tuple) else data)
                          for resp, data in self.responses]
        return decisions

    def check_margins(self):
        lat = self.latitude

        # hodoscope words near a gating edge
        gates = sorted(self.gate_edges)
        for capture, number in self.hodo_captures:
            for g in gates:
                if capture - 2 <= g <= capture + lat.hodo_lag[1] + 2:
                    self.flag(capture, "hodoscope word near a gating edge")
                    break

        # run changes near a layer or a close marker
        edges = set(self.marker_edges)
        for change, _ in self.run_changes:
            if change < 0:
                continue
            if any(e in edges for e in range(change - 4, change + 5)):
                self.flag(change, "run change near a layer")

        # counter clears near a counted event
        for clear, name in self.counter_clears:
            if any(abs(e - clear) <= lat.margin + lat.readout_end for e in self.counter_events[name]):
                self.flag(clear, "counter clear near an event of " + name)

        # window slots reopened right after an accept
        for cycle, slots in self.window_checks:
            for instance in slots:
                if instance.reopened is not None and abs(instance.reopened - cycle) <= lat.margin + lat.history_lag:
                    self.flag(cycle, "window slot reopened near an accept")
