diff -ruN orig/model/gen_vectors.py new/model/gen_vectors.py
--- orig/model/gen_vectors.py
+++ new/model/gen_vectors.py
@@ -10,7 +10,9 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import ttp_model as tm  # noqa: E402
 
-COMMAND = "python3 model/gen_vectors.py --out tests/cases"
+COMMANDS = {"release": "python3 model/gen_vectors.py --out tests/cases",
+            "mask": "python3 model/gen_vectors.py --runs mask --out eco/mask/cases"}
+PATCHES = {"release": "", "mask": ", model/ patched by eco/mask/model.patch"}
 LIMITS = {"stim": 8192, "axi": 4096, "dec": 1024, "pkt": 32}
 OP_SPACING = 34
 WEIGHT_SPACING = 48
@@ -142,8 +144,8 @@
 
 
 # model runs
-def simulate(scenario, timing=None):
-    model = tm.Model(timing=timing)
+def simulate(scenario, timing=None, model_class=tm.Model):
+    model = model_class(timing=timing)
     decisions = model.run(scenario.stimulus(), scenario.ops, scenario.end)
     return model, decisions
 
@@ -597,6 +599,213 @@
 RUNS = [workload, config, framing, readout_run, hodoscope, live_writes, incomplete_bin]
 
 
+# layer masks (release 1.2)
+MASK_CODE = 3
+MASK_OUTPUT_WEIGHTS = [1, 3, 7, 12, 19, 30]
+MASK_STATIC = {7: 1 << 9, 0: 1 << 2, 4: 1 << 15 | 1 << 0}
+
+
+def mask_address(octant):
+    return tm.LAYER_MASK_BASE + 4 * octant
+
+
+def mask_table(group):
+    """Scores for codes 0 and 3 alone, so each neighbour of a hit moves a sum on its own."""
+    table = {}
+    for left in (0, MASK_CODE):
+        for own in (0, MASK_CODE):
+            for right in (0, MASK_CODE):
+                score = (4 + group % 3 if own else 0) + (2 if left else 0) - (3 if right else 0)
+                table[tm.table_index(left, own, right)] = score
+    return table
+
+
+def mask_bank():
+    """Score = sum over m of weight m times the sum of sectors m, m+6 and m+12, exactly, while no
+    hidden unit saturates: each pair of hidden units carries one such sum as +1 and -1."""
+    rows = []
+    for k in range(tm.HIDDEN):
+        sign = 1 if k % 2 == 0 else -1
+        rows.append([sign & 0xFF if j % 6 == k // 2 else 0 for j in range(tm.ROW_BYTES)])
+    output = []
+    for m in MASK_OUTPUT_WEIGHTS:
+        output += [m & 0xFF, -m & 0xFF]
+    rows.append(output + [0] * 4)
+    return rows
+
+
+def mask_words(scenario, occupancy, marked=()):
+    """Sparse code-3 hits; each (octant, wire) in marked is hit."""
+    words = []
+    for octant in range(tm.OCTANTS):
+        word = 0
+        for w in range(tm.WIRES):
+            if scenario.rng.random() < occupancy or (octant, w) in marked:
+                word |= MASK_CODE << (2 * w)
+        words.append(word)
+    return words
+
+
+def edge_marks(octant):
+    """Edge and middle wires of an octant, and the facing edge wires of its neighbours."""
+    return {(octant, 0), (octant, 11), (octant, 23),
+            ((octant - 1) % tm.OCTANTS, 23), ((octant + 1) % tm.OCTANTS, 0)}
+
+
+def layer_mask():
+    s = Scenario("layer_mask", 81)
+    for tile in range(tm.OCTANTS):
+        for group in range(tm.LAYER_GROUPS):
+            for entry, score in mask_table(group).items():
+                s.op(0, 0, 1, table_address(tile, group, entry), score & 31)
+    write_bank(s, 0, mask_bank())
+    write_settings(s, shift_in=2, shift_hid=0, shift_out=0, threshold=0, run=1)
+    for octant, mask in MASK_STATIC.items():
+        s.op(0, 0, 1, mask_address(octant), mask)
+    for octant in range(tm.OCTANTS):
+        s.op(0, 0, 0, mask_address(octant))
+    background = 0.004
+    number = 7000
+    cycle = 0
+
+    # one layer of one octant masked from setup, its edge wires facing both neighbours hit
+    starts = []
+    for _ in range(20):
+        starts.append(cycle)
+        for layer in range(tm.LAYERS):
+            marked = set()
+            for octant, mask in MASK_STATIC.items():
+                if mask >> layer & 1 or mask >> ((layer + 1) % tm.LAYERS) & 1:
+                    marked |= edge_marks(octant)
+            s.hit(cycle, layer, number, mask_words(s, background, marked))
+            cycle += 1
+        number += 1
+    s.accept(starts[12] + 15 + 20, 7012)
+
+    # clear the masks between bins
+    for octant in MASK_STATIC:
+        s.op(1, cycle + cycle % 2, 1, mask_address(octant), 0)
+        cycle += OP_SPACING
+
+    # Writes that set two mask bits and clear them again, each handshaking one edge before the
+    # layer of its position is captured, so that layer is the first that the write reaches. That
+    # layer and the one captured at the handshake edge are hit in the octant and its facing edge
+    # wires.
+    writes = []
+    for k in range(tm.LAYERS):
+        octant = (3 * k + 1) % tm.OCTANTS
+        for clear in (False, True):
+            writes.append((k, octant, clear))
+    hits = {}
+    plan = []
+    for index, (k, octant, clear) in enumerate(writes):
+        if index % 2 == 0 and (cycle + 16 + k) % 2 == 0:
+            cycle += 1
+        start = cycle + 16
+        for _ in range(2):
+            starts.append(cycle)
+            cycle += 16
+        capture = start + k
+        bits = 1 << k | 1 << ((k - 1) % tm.LAYERS)
+        plan.append((capture - 1, octant, 0 if clear else bits))
+        for c in (capture - 1, capture):
+            hits[c] = hits.get(c, set()) | edge_marks(octant)
+    for i in range(20, len(starts)):
+        cycle = starts[i]
+        for layer in range(tm.LAYERS):
+            s.hit(cycle, layer, number, mask_words(s, background, hits.get(cycle, ())))
+            cycle += 1
+        number += 1
+    for write, octant, value in plan:
+        s.op(1, write, 1, mask_address(octant), value)
+    s.accept(starts[60] + 15 + 30, 7060, 150, 12)
+    for octant in range(tm.OCTANTS):
+        s.op(2, 0, 0, mask_address(octant))
+    s.end = cycle + 200
+    place_hodo(s, early=lambda r: r.randint(1, 3), word=lambda r: (1 << 64) - 1)
+    tune_threshold(s)
+    final_reads(s)
+    return s
+
+
+MASK_RUNS = [layer_mask]
+
+
+# mask faults that the mask run must see
+class EdgesRaw(tm.Model):
+    def tile_inputs(self, words, layer):
+        codes, _, _ = super().tile_inputs(words, layer)
+        lefts, rights = tm.edge_wires(words)
+        return codes, lefts, rights
+
+
+class LeftEdgeRaw(tm.Model):
+    def tile_inputs(self, words, layer):
+        codes, _, rights = super().tile_inputs(words, layer)
+        lefts, _ = tm.edge_wires(words)
+        return codes, lefts, rights
+
+
+class RightEdgeRaw(tm.Model):
+    def tile_inputs(self, words, layer):
+        codes, lefts, _ = super().tile_inputs(words, layer)
+        _, rights = tm.edge_wires(words)
+        return codes, lefts, rights
+
+
+class MaskNextOctant(tm.Model):
+    def tile_inputs(self, words, layer):
+        codes = [0 if self.masks[(o - 1) % tm.OCTANTS] >> layer & 1 else words[o] for o in range(tm.OCTANTS)]
+        lefts, rights = tm.edge_wires(codes)
+        return codes, lefts, rights
+
+
+class MaskBitsReversed(tm.Model):
+    def tile_inputs(self, words, layer):
+        return super().tile_inputs(words, tm.LAYERS - 1 - layer)
+
+
+class HistoryMasked(tm.Model):
+    def feed(self, cycle, hit):
+        if hit is not None:
+            layer, number, words = hit
+            hit = (layer, number, self.tile_inputs(words, layer)[0])
+        return super().feed(cycle, hit)
+
+
+def mask_sensitivity(scenario, model, decisions):
+    """Names of planted mask faults that leave the decisions and packets as they are."""
+    def outcome(m, d):
+        return ([(x["bin"], x["score"], x["trigger"]) for x in d], [p.beats for p in m.packets])
+
+    expected = outcome(model, decisions)
+    faults = {"applied from A": (tm.Timing(mask_capture=0), tm.Model),
+              "applied from A+2": (tm.Timing(mask_capture=2), tm.Model),
+              "edge wires raw": (None, EdgesRaw), "left edge raw": (None, LeftEdgeRaw),
+              "right edge raw": (None, RightEdgeRaw), "mask on the next octant": (None, MaskNextOctant),
+              "mask bits reversed": (None, MaskBitsReversed), "history masked": (None, HistoryMasked)}
+    unseen = []
+    for name, (timing, model_class) in faults.items():
+        other, other_decisions = simulate(scenario, timing, model_class)
+        if outcome(other, other_decisions) == expected:
+            unseen.append(name)
+
+    # each timed write into running bins alone, one edge early and one late
+    ops = scenario.ops
+    for index, op in enumerate(ops):
+        if op["phase"] != 1 or not tm.is_layer_mask(op["addr"]):
+            continue
+        if any("hit" not in scenario.stim.get(op["cycle"] + n, {}) for n in (0, 1)):
+            continue
+        for capture in (0, 2):
+            scenario.ops = [dict(o, mask_capture=capture) if i == index else o for i, o in enumerate(ops)]
+            other, other_decisions = simulate(scenario)
+            if outcome(other, other_decisions) == expected:
+                unseen.append("write at cycle %d applied from A%s" % (op["cycle"], "+%d" % capture if capture else ""))
+    scenario.ops = ops
+    return unseen
+
+
 # sensitivity: a change of a contract latency must change what the bench sees
 def sensitivity(scenario, decisions):
     result = {}
@@ -612,10 +821,10 @@
 
 
 # files
-def write_file(path, width, records, note):
+def write_file(path, width, records, note, command):
     digits = width // 4
     with open(path, "w") as handle:
-        handle.write("// generated by model/gen_vectors.py (%s); %s\n" % (COMMAND, note))
+        handle.write("// generated by model/gen_vectors.py (%s); %s\n" % (command, note))
         handle.write("%0*x\n" % (digits, records[0]))
         for value in records[1:]:
             handle.write("%0*x\n" % (digits, value))
@@ -648,7 +857,7 @@
     return value
 
 
-def emit(scenario, model, decisions, out):
+def emit(scenario, model, decisions, out, command):
     name = scenario.name
     stimulus = scenario.stimulus()
     note = "run %s" % name
@@ -656,26 +865,29 @@
        len(decisions) > LIMITS["dec"] or len(model.packets) > LIMITS["pkt"]:
         raise SystemExit("%s: run exceeds the bench's array sizes" % name)
     stim = [len(stimulus) | scenario.end << 32] + [stim_record(c or {}) for c in stimulus]
-    write_file(os.path.join(out, name + "_stim.hex"), 512, stim, note)
+    write_file(os.path.join(out, name + "_stim.hex"), 512, stim, note, command)
     axi = [len(scenario.ops)] + [axi_record(op, r) for op, r in zip(scenario.ops, model.responses)]
-    write_file(os.path.join(out, name + "_axi.hex"), 128, axi, note)
+    write_file(os.path.join(out, name + "_axi.hex"), 128, axi, note, command)
     dec = [len(decisions)] + [d["bin"] | (d["score"] & 0xFFFF) << 16 | d["trigger"] << 32 for d in decisions]
-    write_file(os.path.join(out, name + "_dec.hex"), 64, dec, note)
+    write_file(os.path.join(out, name + "_dec.hex"), 64, dec, note, command)
     pkt = [len(model.packets)] + [p.bin | p.stall_after << 16 | p.stall_cycles << 32 for p in model.packets]
-    write_file(os.path.join(out, name + "_pkt.hex"), 64, pkt, note)
+    write_file(os.path.join(out, name + "_pkt.hex"), 64, pkt, note, command)
     beats = [tm.PACKET_BEATS * len(model.packets)]
     for p in model.packets:
         beats += [data | mask << 128 for data, mask in zip(p.beats, p.masks)]
-    write_file(os.path.join(out, name + "_beat.hex"), 256, beats, note)
+    write_file(os.path.join(out, name + "_beat.hex"), 256, beats, note, command)
 
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--out", default="tests/cases")
+    parser.add_argument("--runs", choices=sorted(COMMANDS), default="release")
+    parser.add_argument("--out")
     parser.add_argument("--only", nargs="*")
     args = parser.parse_args()
+    if args.out is None:
+        args.out = COMMANDS[args.runs].split("--out ")[1]
     os.makedirs(args.out, exist_ok=True)
-    for make in RUNS:
+    for make in (MASK_RUNS if args.runs == "mask" else RUNS):
         scenario = make()
         if args.only and scenario.name not in args.only:
             continue
@@ -699,7 +911,12 @@
                   % (scenario.budget[1], scenario.budget[0]))
         if scenario.name == "live_writes":
             print("  latency changes that alter decisions: %s" % sensitivity(scenario, decisions))
-        emit(scenario, model, decisions, args.out)
+        if scenario.name == "layer_mask":
+            unseen = mask_sensitivity(scenario, model, decisions)
+            if unseen:
+                raise SystemExit("layer_mask: planted faults not seen: " + ", ".join(unseen))
+            print("  every planted mask fault changes the decisions or packets")
+        emit(scenario, model, decisions, args.out, COMMANDS[args.runs] + PATCHES[args.runs])
     print("done")
 
 
diff -ruN orig/model/test_model.py new/model/test_model.py
--- orig/model/test_model.py
+++ new/model/test_model.py
@@ -214,8 +214,73 @@
           model.access({"addr": gv.table_address(0, tm.LAYER_GROUPS, 0), "write": 1, "data": 1}, 0), (tm.SLVERR, 0))
 
 
+# layer masks
+def mask_access(model, address, data=None, strobe=0xF):
+    if data is None:
+        return model.access({"addr": address, "write": 0}, 0)
+    return model.access({"addr": address, "write": 1, "data": data, "strb": strobe}, 0)
+
+
+def test_layer_mask_registers():
+    model = tm.Model()
+    check("masks read 0 after reset", [mask_access(model, gv.mask_address(n)) for n in range(8)],
+          [(tm.OKAY, 0)] * 8)
+    mask_access(model, gv.mask_address(5), 0xABCD1234)
+    check("bits 31:16 read 0", mask_access(model, gv.mask_address(5)), (tm.OKAY, 0x1234))
+    mask_access(model, gv.mask_address(5), 0xFFFFFF56, 0x1)
+    mask_access(model, gv.mask_address(5), 0xFFFF78FF, 0x2)
+    mask_access(model, gv.mask_address(5), 0xFFFFFFFF, 0xC)
+    check("wstrb 0 and 1 write one byte each", mask_access(model, gv.mask_address(5)), (tm.OKAY, 0x7856))
+    check("other masks untouched", mask_access(model, gv.mask_address(4)), (tm.OKAY, 0))
+    check("0x0220 and 0x02FC unmapped", [mask_access(model, 0x0220, 1), mask_access(model, 0x02FC)],
+          [(tm.SLVERR, 0), (tm.SLVERR, 0)])
+    check("unaligned mask address unmapped", [mask_access(model, 0x0206, 0xFFFF), mask_access(model, 0x0215)],
+          [(tm.SLVERR, 0), (tm.SLVERR, 0)])
+    check("refused writes leave the masks", mask_access(model, gv.mask_address(5)), (tm.OKAY, 0x7856))
+
+
+def test_mask_inputs():
+    model = tm.Model()
+    words = [0] * tm.OCTANTS
+    words[7] = 2 << (2 * 23) | 1 | 3 << 20
+    words[6] = 1 << (2 * 23)
+    model.masks[7] = 1 << 9
+    codes, lefts, rights = model.tile_inputs(words, 9)
+    check("masked layer reaches its tile as 0", codes[7], 0)
+    check("wrap 7 to 0: tile 0 left edge is 0", lefts[0], 0)
+    check("tile 6 right edge is 0", rights[6], 0)
+    check("other octants unchanged", codes[:7], words[:7])
+    check("tile 7 still sees tile 6", lefts[7], 1)
+    codes, lefts, rights = model.tile_inputs(words, 8)
+    check("unmasked layer of the octant", (codes[7], lefts[0], rights[6]), (words[7], 2, 1))
+
+
+def mask_timing_run(write, value=0xFFFF):
+    t = small_scenario("mask")
+    for layer in range(tm.LAYERS):
+        t.hit(6 + layer, layer, 50, one_hit_words())
+    t.hodo(8, 50, (1 << 64) - 1)
+    if write is not None:
+        t.op(1, write, 1, gv.mask_address(0), value)
+    t.end = 200
+    return gv.simulate(t)
+
+
+def test_mask_write_timing():
+    _, decisions = mask_timing_run(None)
+    check("unmasked bin scores 16 hits", decisions[0]["x"][0], 16)
+    for write, unmasked in ((6, 1), (10, 5), (12, 7), (20, 15)):
+        model, decisions = mask_timing_run(write)
+        check("mask write at A=%d, masked from A+1" % write, decisions[0]["x"][0], unmasked)
+    model, decisions = mask_timing_run(4, 1 << 3 | 1 << 12)
+    check("layers 3 and 12 masked", decisions[0]["x"][0], 14)
+    instance = model.current_instance(50)
+    check("history keeps the masked layer raw", (instance.data[3] & 3, instance.data[12] & 3), (1, 1))
+
+
 for test in (test_single_hit, test_edge_exchange, test_saturation, test_perceptron, test_window_rollover,
-             test_framing_error, test_accept_age, test_live_latency, test_queue_release, test_bad_input_fails):
+             test_framing_error, test_accept_age, test_live_latency, test_queue_release, test_bad_input_fails,
+             test_layer_mask_registers, test_mask_inputs, test_mask_write_timing):
     print("-- " + test.__name__, flush=True)
     test()
 
diff -ruN orig/model/ttp_model.py new/model/ttp_model.py
--- orig/model/ttp_model.py
+++ new/model/ttp_model.py
@@ -60,6 +60,7 @@
     "READOUT_OVERRUNS",
 ]
 COUNTER_BASE = 0x0100
+LAYER_MASK_BASE = 0x0200
 TABLE_BASE = 0x4000
 WEIGHT_BASE = 0x8000
 OKAY = 0
@@ -125,6 +126,10 @@
     return partials
 
 
+def is_layer_mask(address):
+    return LAYER_MASK_BASE <= address < LAYER_MASK_BASE + 4 * OCTANTS
+
+
 def edge_wires(octant_words):
     """Left and right neighbour codes of each octant (ring of eight)."""
     lefts = []
@@ -203,6 +208,7 @@
     """Contract latencies; the generator perturbs them to show that a test sees a change."""
     table_capture: int = 3
     settings_load: int = 2
+    mask_capture: int = 1
 
 
 @dataclass
@@ -244,6 +250,7 @@
         self.weights = [[[None] * ROW_BYTES for _ in range(ROWS)] for _ in range(BANKS)]
         self.weight_writes = [[] for _ in range(BANKS)]
         self.staging = [0] * ROW_BYTES
+        self.masks = [0] * OCTANTS
         self.registers = {"run": 0, "bank": 0, "shift_in": 0, "shift_hid": 0,
                           "shift_out": 0, "threshold": 0}
         self.run_changes = []
@@ -307,6 +314,8 @@
                     new = (new & ~mask) | (data & mask)
             return new & ((1 << width) - 1)
 
+        if address & 3:
+            return SLVERR, 0
         reg = self.registers
         if word == CTRL:
             if write:
@@ -340,6 +349,12 @@
                 self.counter_clears.append((cycle, name))
                 return OKAY, 0
             return OKAY, ("counter", name, cycle)
+        if is_layer_mask(word):
+            octant = (word - LAYER_MASK_BASE) // 4
+            if write:
+                self.masks[octant] = merge(self.masks[octant], LAYERS)
+                return OKAY, 0
+            return OKAY, self.masks[octant]
         if TABLE_BASE <= word < WEIGHT_BASE:
             tile = (word >> 11) & 7
             group = (word >> 8) & 7
@@ -471,8 +486,8 @@
         run = self.registers["run"]
         if hit is not None:
             layer, _, words = hit
-            lefts, rights = edge_wires(words)
-            partials = [tile_partials(wire_codes(words[o]), lefts[o], rights[o],
+            codes, lefts, rights = self.tile_inputs(words, layer)
+            partials = [tile_partials(wire_codes(codes[o]), lefts[o], rights[o],
                                       self.tables[o][layer_group(layer)]) for o in range(OCTANTS)]
         else:
             partials = [[0] * SUBSECTORS] * OCTANTS
@@ -492,6 +507,12 @@
             self.hodo_captures.append((cycle, number))
             self.pending_hodo.setdefault(cycle + lat.hodo_lag[0], []).append((number, word))
 
+    def tile_inputs(self, words, layer):
+        """Codes and edge wires that the feeder drives, with each masked octant's layer at 0."""
+        codes = [0 if self.masks[o] >> layer & 1 else words[o] for o in range(OCTANTS)]
+        lefts, rights = edge_wires(codes)
+        return codes, lefts, rights
+
     def tables_for_capture(self, cycle):
         keep = []
         for item in self.pending_tables:
@@ -743,7 +764,12 @@
         for op in timed:
             if op["cycle"] % 2:
                 raise ValueError("timed AXI operation on an odd core cycle")
-            applies.setdefault(op["cycle"] + 1, []).append(op)
+            apply_edge = op["cycle"] + 1
+            if op["write"] and is_layer_mask(op["addr"]):
+                # Apply a mask write after the edge before its first capture (A + mask_capture), because
+                # the design writes the mask at A+1 and already scores the layer captured there with it.
+                apply_edge = op["cycle"] - 1 + op.get("mask_capture", self.timing.mask_capture)
+            applies.setdefault(apply_edge, []).append(op)
 
         for cycle in range(end_cycle + 1):
             inputs = stimulus[cycle] if cycle < len(stimulus) and stimulus[cycle] else {}
