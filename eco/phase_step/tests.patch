--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -68,6 +68,10 @@
     return compose(rng, 0x7, None, (gain_i & 0xFFFF) | (gain_q & 0xFFFF) << 16, 0xFFFFFFFF)
 
 
+def tone_phase_step(rng, tone, step):
+    return compose(rng, 0x8, tone, step & MASK28, (1 << 52) - 1)
+
+
 def unknown(rng, opcode, tone):
     return opcode << 60 | (tone & 0xF) << 56 | rng.getrandbits(56)
 
@@ -80,6 +84,14 @@
     return cycle
 
 
+def stepping(tone, earliest):
+    # a phase step is taken in the cycle after the tone's slot, while its sample is at L1
+    cycle = earliest
+    while (cycle - 1) % 4 != tone // 4:
+        cycle += 1
+    return cycle
+
+
 def pulse_end(start_cycle, start, end):
     return start_cycle + 4 + 4 * ((end - start) % POINTS)
 
@@ -1230,6 +1242,153 @@
         raise RuntimeError(f"held_points: {len(seq.slips)} timed words off their cycle")
 
 
+def phase_step(seq, swap=None):
+    rng = seq.rng
+    fresh = copy.deepcopy(seq)
+    power_up(seq, 8)
+    seq.load({index: (0xF000 + rng.randrange(0x1000), rng.randrange(-0x1000, 0x1000)) for index in range(64)})
+    settings = seq.random_settings(amp=(2048, 4095), stark=False)
+    for tone in (2, 13):
+        settings[tone]["c1"] = rng.choice((-1, 1)) * rng.randrange(512, 1024)
+        settings[tone]["c2"] = rng.choice((-1, 1)) * rng.randrange(512, 1024)
+    seq.configure(settings)
+    seq.gate_update = lambda s: s.random_gate()
+
+    busy = set()
+    taken = {}
+    ends = {}
+    labels = []
+
+    def plan(cycle, word):
+        if cycle in busy:
+            raise RuntimeError(f"phase_step: two words planned for cycle {cycle}")
+        busy.add(cycle)
+        seq.at(cycle, word)
+
+    def start(cycle, tone, first, last, phase=None):
+        plan(cycle, pulse_start(rng, tone, first, last, phase))
+        ends[tone] = pulse_end(cycle, first, last)
+
+    # A labelled step is played as a step of 0 in a second run of this function, whose dac_data
+    # must differ, so that every such step is seen at the port.
+    def labelled(label, value):
+        labels.append(label)
+        return 0 if label == swap else value
+
+    def step(cycle, tone, value, label=None, issued=None):
+        if (cycle - 1) % 4 != tone // 4:
+            raise RuntimeError(f"phase_step: tone {tone} is not at L1 in cycle {cycle}")
+        if label is not None:
+            value = labelled(label, value)
+        word = tone_phase_step(rng, tone, value)
+        plan(cycle if issued is None else issued, word)
+        taken[cycle] = word
+
+    def play(until):
+        while seq.cycle() < until:
+            word = taken.pop(seq.cycle(), None)
+            if word is not None and seq.model.issue != word:
+                raise RuntimeError(f"phase_step: step to tone {word >> 56 & 0xF} not taken in cycle {seq.cycle()}")
+            seq.step()
+
+    # first pulses, tones 6, 12 and 15 idle
+    begin = writeback(0, seq.cycle() + 8)
+    for k, tone in enumerate(SLOT_ORDER):
+        if tone == 14:
+            start(begin + k, tone, 0, 15)
+        elif tone not in (6, 12, 15):
+            start(begin + k, tone, rng.randrange(8), 63, rng.getrandbits(28) if k % 2 else None)
+
+    # active tones, one with Stark terms, and steps of 0 and of half a turn
+    step(stepping(13, begin + 20), 13, rng.getrandbits(28), "stark")
+    step(stepping(5, begin + 20), 5, rng.getrandbits(28), "active")
+    step(stepping(8, begin + 24), 8, 0)
+    step(stepping(9, begin + 28), 9, 1 << 27, "half turn")
+
+    # the four tones of lane 3 in consecutive cycles
+    first = stepping(3, begin + 32)
+    for cycle in range(first, first + 4):
+        tone = 3 + 4 * ((cycle - 1) % 4)
+        step(cycle, tone, rng.getrandbits(28), f"lane 3 tone {tone}")
+
+    # before a phase load to an active tone, and after one to an idle tone
+    cycle = stepping(4, begin + 40)
+    step(cycle, 4, rng.getrandbits(28), "before load")
+    start(cycle + 2, 4, 8, 40, rng.getrandbits(28))
+    cycle = writeback(12, begin + 48)
+    start(cycle, 12, 0, 40, rng.getrandbits(28))
+    step(cycle + 2, 12, rng.getrandbits(28), "after load")
+
+    # a step that carries past 2**28 in the pre-add of the first sample
+    cycle = writeback(10, begin + 56)
+    base = 1 << 27 | rng.getrandbits(27)
+    start(cycle, 10, 0, 63, base - settings[10]["freq"])
+    step(cycle + 2, 10, (1 << 28) - base + rng.randrange(1 << 20, 1 << 26), "wrap")
+
+    # two steps to one tone, four cycles apart
+    cycle = stepping(1, begin + 64)
+    step(cycle, 1, rng.getrandbits(28), "first of two")
+    step(cycle + 4, 1, rng.getrandbits(28), "second of two")
+
+    # the end point's sample at L1, and an idle tone
+    step(ends[14] - 2, 14, rng.getrandbits(28), "end point")
+    step(stepping(6, begin + 80), 6, rng.getrandbits(28), "idle")
+
+    # A 0x8 word with a bit of 51 to 28 set is an unknown opcode. The second run clears the bit,
+    # so the same word as a step must change dac_data.
+    bit = rng.randrange(28, 52)
+    word = tone_phase_step(rng, 0, 1 << 27 | rng.getrandbits(27))
+    labels.append("unknown")
+    if swap != "unknown":
+        word |= 1 << bit
+    plan(stepping(0, begin + 88), word)
+
+    # behind a point write, which waits for the last pulse to end
+    last = max(ends.values())
+    plan(last - 16, env_point(rng, 5, 0xF000 + rng.randrange(0x1000), rng.randrange(-0x1000, 0x1000)))
+    behind = stepping(9, last + 3)
+    step(behind, 9, rng.getrandbits(28), "behind point write", issued=last - 15)
+    play(behind + 1)
+
+    # every tone from the phase it kept while idle
+    begin = writeback(0, seq.cycle() + 4)
+    for k, tone in enumerate(SLOT_ORDER):
+        start(begin + k, tone, 0, 23)
+    play(begin + 80)
+
+    # The region registers assert one cycle before, in, and one cycle after the step's cycle. The
+    # last reset is followed by a step offered from cycle 0, which tone 10 takes in cycle 3.
+    for variant, tone in enumerate((7, 11, 3)):
+        cycle = stepping(tone, seq.cycle() + 8)
+        plan(cycle - 3, tone_phase_step(rng, tone, rng.getrandbits(28)))
+        play(cycle - 4 + variant)
+        if taken:
+            raise RuntimeError(f"phase_step: steps planned for cycles {sorted(taken)} were not reached")
+        seq.reset(8)
+        busy.clear()
+        if variant == 2:
+            word = tone_phase_step(rng, 10, labelled("cycle 0", rng.getrandbits(28)))
+            seq.queue.append((0, None, word))
+            taken[3] = word
+            play(4)
+        seq.configure(settings)
+        begin = writeback(0, seq.cycle() + 8)
+        for k, tone in enumerate(SLOT_ORDER):
+            start(begin + k, tone, 24, 39)
+        play(begin + 40)
+    seq.drain(60)
+
+    if seq.slips:
+        raise RuntimeError(f"phase_step: {len(seq.slips)} timed words off their cycle")
+    if swap is None:
+        samples = [row["out"]["dac_data"] for row in seq.rows]
+        for label in labels:
+            twin = copy.deepcopy(fresh)
+            phase_step(twin, label)
+            if [row["out"]["dac_data"] for row in twin.rows] == samples:
+                raise RuntimeError(f"phase_step: the step '{label}' changes no dac_data sample")
+
+
 def main():
     runs = {
         "workload": (workload, 1),
@@ -1242,6 +1401,7 @@
         "limits": (limits, 8),
         "sincos_sweep": (sincos_sweep, 9),
         "held_points": (held_points, 10),
+        "phase_step": (phase_step, 11),
     }
     names = sys.argv[1:] or list(runs)
     for name in names:
