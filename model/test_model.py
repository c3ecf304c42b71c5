#!/usr/bin/env python3
"""Gila-TTP model self-checks"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ttp_model as tm  # noqa: E402
import gen_vectors as gv  # noqa: E402

failures = []


def check(name, got, expected):
    status = "ok" if got == expected else "FAIL"
    print("%-44s %s" % (name, status), flush=True)
    if got != expected:
        print("    got %r, expected %r" % (got, expected))
        failures.append(name)


def zero_table():
    return [0] * tm.TABLE_ENTRIES


# scoring
def test_single_hit():
    table = zero_table()
    table[tm.table_index(0, 2, 0)] = 7
    codes = [0] * tm.WIRES
    codes[5] = 2
    check("single hit on wire 5", tm.tile_partials(codes, 0, 0, table), [7, 0, 0, 0])
    table[tm.table_index(0, 0, 2)] = 3
    table[tm.table_index(2, 0, 0)] = -2
    check("single hit with neighbour entries", tm.tile_partials(codes, 0, 0, table), [10, -2, 0, 0])


def test_edge_exchange():
    words = [0] * tm.OCTANTS
    words[7] = 3 << (2 * 23)
    words[0] = 1
    lefts, rights = tm.edge_wires(words)
    check("octant 0 left is octant 7 wire 23", lefts[0], 3)
    check("octant 7 right is octant 0 wire 0", rights[7], 1)
    table = zero_table()
    table[tm.table_index(3, 1, 0)] = 5
    table[tm.table_index(0, 3, 1)] = -4
    check("octant 0 wire 0 sees octant 7",
          tm.tile_partials(tm.wire_codes(words[0]), lefts[0], rights[0], table), [5, 0, 0, 0])
    check("octant 7 wire 23 sees octant 0",
          tm.tile_partials(tm.wire_codes(words[7]), lefts[7], rights[7], table), [0, 0, 0, -4])


# arithmetic
def test_saturation():
    check("sat8 high end", [tm.sat8(127), tm.sat8(128), tm.sat8(5000)], [127, 127, 127])
    check("sat8 low end", [tm.sat8(-128), tm.sat8(-129), tm.sat8(-5000)], [-128, -128, -128])
    check("sat16 ends", [tm.sat16(32767), tm.sat16(32768), tm.sat16(-32768), tm.sat16(-32769)],
          [32767, 32767, -32768, -32768])
    check("arithmetic right shift", [tm.asr(-1, 4), tm.asr(-3, 1), tm.asr(7, 1)], [-1, -2, 3])
    check("INT8 by SHIFT_IN", tm.to_int8([-300, 255, 256, -256, 3] + [0] * 11, 1)[:5],
          [-128, 127, 127, -128, 1])
    x = [127] * tm.SECTORS
    w1 = [[127] * tm.SECTORS for _ in range(tm.HIDDEN)]
    check("sat16 at the top", tm.classify(x, w1, [127] * tm.HIDDEN, 0, 0, 0), (32767, 1))
    check("sat16 at the bottom", tm.classify(x, w1, [-128] * tm.HIDDEN, 0, 0, 0), (-32768, 0))
    check("ReLU on a negative hidden sum",
          tm.classify(x, [[-1] * tm.SECTORS] * tm.HIDDEN, [1] * tm.HIDDEN, 0, 0, -1), (0, 1))


def test_perceptron():
    x = [1] * tm.SECTORS
    w1 = [[1] * tm.SECTORS for _ in range(tm.HIDDEN)]
    check("hand pass, threshold met", tm.classify(x, w1, [2] * tm.HIDDEN, 0, 3, 48), (48, 1))
    check("hand pass, threshold missed", tm.classify(x, w1, [2] * tm.HIDDEN, 0, 3, 49), (48, 0))
    check("hidden shift", tm.classify(x, w1, [1] * tm.HIDDEN, 2, 0, 0), (48, 1))


# window
def test_window_rollover():
    tile = tm.Tile()
    windows = []
    for n in range(1, 11):
        tile.step([n, 0, 0, 0], True, False, True)
        windows.append(tile.step([0] * 4, False, True, True)[0])
    check("window over the first eight bins", windows[7], sum(range(1, 9)))
    check("window after bin 9 drops bin 1", windows[8], sum(range(2, 10)))
    check("window after bin 10 drops bin 2", windows[9], sum(range(3, 11)))
    tile.step([0] * 4, False, True, False)
    check("close with run 0 clears the window", tile.window, [0, 0, 0, 0])


# small runs through the whole model
def small_scenario(name):
    s = gv.Scenario(name, 1)
    for tile in range(tm.OCTANTS):
        for group in range(tm.LAYER_GROUPS):
            for entry in range(tm.TABLE_ENTRIES):
                score = 1 if (entry >> 2) & 3 else 0
                s.op(0, 0, 1, gv.table_address(tile, group, entry), score)
    rows = [[1] * tm.ROW_BYTES for _ in range(tm.HIDDEN)] + [[1] * tm.HIDDEN + [0] * 4]
    gv.write_bank(s, 0, rows)
    gv.write_settings(s, shift_in=0, shift_hid=0, shift_out=0, threshold=0, run=1)
    return s


def one_hit_words():
    return [1] + [0] * (tm.OCTANTS - 1)


def test_framing_error():
    s = small_scenario("framing")
    for layer in range(10):
        s.hit(layer, layer, 5, one_hit_words())
    s.hit(10, 0, 6, [0] * tm.OCTANTS)
    s.hodo(2, 5, (1 << 64) - 1)
    s.end = 200
    model, decisions = gv.simulate(s)
    check("framing error counted", model.counter_value("FRAMING_ERRORS", 200), 1)
    check("early close loads INT8 at capture + 8", model.passes[0]["load"], 18)
    check("bin of 10 layers scores 10 hits", (decisions[0]["bin"], decisions[0]["x"][0]), (5, 10))

    s = small_scenario("normal")
    for layer in range(16):
        s.hit(layer, layer, 5, one_hit_words())
    s.end = 200
    model, decisions = gv.simulate(s)
    check("layer 15 close loads INT8 at capture + 9", model.passes[0]["load"], 15 + 9)
    check("no framing error on a whole bin", model.counter_value("FRAMING_ERRORS", 200), 0)
    check("missing word closes every gate", (decisions[0]["x"][0], model.counter_value("HODO_MISSING", 200)),
          (0, 1))


def accept_run(age):
    s = small_scenario("accept")
    for i in range(12):
        s.bin(16 * i, 100 + i, 0.1)
    close = 16 * 9 + 15
    s.accept(close + age, 109)
    s.end = 16 * 12 + 700
    model, _ = gv.simulate(s)
    return model


def test_accept_age():
    model = accept_run(64)
    check("accept 64 cycles after the close is taken", model.counter_value("ACCEPT_TAKEN", 1000), 1)
    beats = model.packets[0].beats
    check("packet length", len(beats), tm.PACKET_BEATS)
    check("header carries bin and sequence", beats[0], 109 | 1 << 16)
    check("trailer of a clean packet", beats[-1], 109)
    layer0 = model.slots[102 % 32][-1].data[0]
    check("first data beat is bin b-7 layer 0", beats[1], layer0 & ((1 << 128) - 1))
    model = accept_run(65)
    check("accept 65 cycles after the close is late", (model.counter_value("ACCEPT_TAKEN", 1000),
                                                       model.counter_value("ACCEPT_LATE", 1000)), (0, 1))


def test_live_latency():
    s = small_scenario("live")
    for i in range(4):
        s.bin(16 * i, 40 + i, 0.2)
    s.hodo(3, 40, (1 << 64) - 1)
    s.end = 300
    base, _ = gv.simulate(s)
    load = base.passes[0]["load"]

    # a write accepted at C is applied at C + 1 and captured by loads from C + 2
    for write, expected in ((load - 2, 9), (load, 0)):
        t = small_scenario("live")
        t.stim = s.stim
        t.end = s.end
        t.op(1, write, 1, tm.SHIFT_IN, 9)
        model, _ = gv.simulate(t)
        check("SHIFT_IN accepted at load %+d" % (write - load), model.passes[0]["shift_in"], expected)

    # a table write accepted at C reaches layers captured from C + 3
    for write in (4, 2):
        expected = 12 * sum(1 for layer in range(tm.LAYERS) if layer * tm.LAYER_GROUPS // tm.LAYERS == 0 and 6 + layer >= write + 3)
        t = small_scenario("table")
        t.hit(6, 0, 50, [0] * tm.OCTANTS)
        t.hit(7, 1, 50, [0] * tm.OCTANTS)
        for layer in range(2, 16):
            t.hit(6 + layer, layer, 50, [0] * tm.OCTANTS)
        t.hodo(8, 50, (1 << 64) - 1)
        t.op(1, write, 1, gv.table_address(0, 0, 0), 1)
        t.end = 200
        model, decisions = gv.simulate(t)
        check("table write at C=%d, used from capture C+3" % write, decisions[0]["x"][0], expected)


def test_queue_release():
    def kept(loads, delay=1):
        model = tm.Model()
        model.passes = [{"load": load} for load in loads]
        return len(model.queue(delay, True))

    check("seven back-to-back bins keep two", kept(range(100, 107)), 2)
    check("head released 14 edges after the pass start", kept([100, 108, 115]), 3)
    check("third bin one edge before the release", kept([100, 108, 114]), 2)


def test_bad_input_fails():
    tile = [[None] * tm.TABLE_ENTRIES]
    try:
        tm.tile_partials([0] * tm.WIRES, 0, 0, tile[0])
        got = "no error"
    except ValueError:
        got = "error"
    check("unwritten table entry is refused", got, "error")
    model = tm.Model()
    check("unmapped address gives SLVERR", model.access({"addr": 0x0018, "write": 0}, 0), (tm.SLVERR, 0))
    check("group past LAYER_GROUPS gives SLVERR",
          model.access({"addr": gv.table_address(0, tm.LAYER_GROUPS, 0), "write": 1, "data": 1}, 0), (tm.SLVERR, 0))


for test in (test_single_hit, test_edge_exchange, test_saturation, test_perceptron, test_window_rollover,
             test_framing_error, test_accept_age, test_live_latency, test_queue_release, test_bad_input_fails):
    print("-- " + test.__name__, flush=True)
    test()

if failures:
    print("MODEL CHECKS FAILED: %d" % len(failures))
    sys.exit(1)
print("MODEL CHECKS PASSED")
