"""Vector files of the testbench runs, from the reference model (python3 tests/gen_cases.py [run ...])."""

import copy
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.sincos import round_shift, sincos  # noqa: E402
from model.yd_model import COSINE, SINE, YaquiDDS  # noqa: E402

CASES = ROOT / "tests" / "cases"
TONES = 16
CHANNELS = 8
POINTS = 512
MASK28 = (1 << 28) - 1
GAIN_MAX = 0x7FFF
GAIN_MIN = 0x8000
SLOT_ORDER = [lane + 4 * slot for lane in range(4) for slot in range(4)]


# command words

def compose(rng, opcode, tone, fields, used):
    used |= 0xF << 60
    value = opcode << 60 | fields
    if tone is not None:
        used |= 0xF << 56
        value |= (tone & 0xF) << 56
    return value | (rng.getrandbits(64) & ~used)


def tone_freq(rng, tone, frequency):
    return compose(rng, 0x1, tone, frequency & MASK28, MASK28)


def tone_amp(rng, tone, amplitude):
    return compose(rng, 0x2, tone, amplitude & 0xFFF, 0xFFF)


def tone_stark(rng, tone, linear, quadratic, channel):
    fields = (linear & 0x7FF) | (quadratic & 0x7FF) << 16 | (channel & 7) << 32
    return compose(rng, 0x3, tone, fields, 0x7FF | 0x7FF << 16 | 7 << 32)


def pulse_start(rng, tone, start, end, phase=None):
    fields = (start & 0x1FF) | (end & 0x1FF) << 12
    used = 0x1FF | 0x1FF << 12 | 1 << 23
    if phase is not None:
        fields |= 1 << 23 | (phase & MASK28) << 24
        used |= MASK28 << 24
    return compose(rng, 0x4, tone, fields, used)


def pulse_stop(rng, tone):
    return compose(rng, 0x5, tone, 0, 0)


def env_point(rng, index, amplitude, offset):
    fields = (index & 0x1FF) << 32 | (amplitude & 0xFFFF) << 16 | (offset & 0xFFFF)
    return compose(rng, 0x6, None, fields, 0x1FF << 32 | 0xFFFFFFFF)


def gain(rng, gain_i, gain_q):
    return compose(rng, 0x7, None, (gain_i & 0xFFFF) | (gain_q & 0xFFFF) << 16, 0xFFFFFFFF)


def tone_phase_step(rng, tone, step):
    return compose(rng, 0x8, tone, step & MASK28, (1 << 52) - 1)


def unknown(rng, opcode, tone):
    return opcode << 60 | (tone & 0xF) << 56 | rng.getrandbits(56)


def writeback(tone, earliest):
    # the write-back cycle of a tone is the one whose next slot is the tone's own
    cycle = earliest
    while (cycle + 1) % 4 != tone // 4:
        cycle += 1
    return cycle


def stepping(tone, earliest):
    # a phase step is taken in the cycle after the tone's slot, while its sample is at L1
    cycle = earliest
    while (cycle - 1) % 4 != tone // 4:
        cycle += 1
    return cycle


def pulse_end(start_cycle, start, end):
    return start_cycle + 4 + 4 * ((end - start) % POINTS)


def first_output(gate, tone):
    # a gate sample at the pins in cycle "gate" is first used by the tone's read from gate+1 on
    read = gate + 1 + (tone // 4 - (gate + 1)) % 4
    return 4 * (read // 4) + 24


def pack_gate(values):
    word = 0
    for channel, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * channel)
    return word


def chirp_segment(rng, first, length, peak=62000, sweep=30000):
    points = {}
    for k in range(length):
        shape = math.sin(math.pi * (k + 0.5) / length)
        amplitude = min(0xFFFF, int(peak * shape) + rng.randrange(2048))
        offset = int(sweep * math.tanh(4.0 * (k - length / 2) / length)) + rng.randrange(-512, 512)
        points[(first + k) % POINTS] = (amplitude, offset)
    return points


class Sequence:
    """Inputs of one run, cycle by cycle, with the model's outputs for each cycle."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = YaquiDDS()
        self.rows = []
        self.base = 0
        self.rst_n = 0
        self.test_mode = 0
        self.zero = None
        self.queue = []
        self.offered = None
        self.slips = []
        self.gate_pins = [0] * CHANNELS
        self.gate_valid = 1
        self.gate_update = None
        self.window = False
        self.step_mark = False
        self.shadows = []

    @property
    def now(self):
        return self.base + len(self.rows)

    def cycle(self):
        return None if self.zero is None else self.now - self.zero

    # link

    def send(self, *words):
        for word in words:
            self.queue.append((None, None, word))

    def at(self, cycle, word):
        # a word that transfers two cycles ahead is in the issue register in the target cycle
        item = (cycle - 2, cycle, word)
        position = len(self.queue)
        while position > 0 and self.queue[position - 1][0] is not None and self.queue[position - 1][1] > cycle:
            position -= 1
        self.queue.insert(position, item)

    def _offer(self):
        if self.offered is not None or not self.queue:
            return
        due = self.queue[0][0]
        cycle = self.cycle()
        if due is not None and (cycle is None or cycle < due):
            return
        self.offered = self.queue.pop(0)

    # one clock cycle

    def step(self):
        if self.gate_update is not None:
            self.gate_update(self)
        self._offer()
        if self.offered is not None:
            valid = 1
            data = self.offered[2]
        else:
            valid = 0
            data = self.rng.getrandbits(64)
        sample = pack_gate(self.gate_pins)
        out = self.model.step(rst_n=self.rst_n, cmd_valid=valid, cmd_data=data, gate_valid=self.gate_valid,
                              gate_sample=sample, scan_en=0, test_mode=self.test_mode)
        if valid and out["cmd_ready"] == 1:
            due, target, _ = self.offered
            if target is not None and self.cycle() != due:
                self.slips.append((self.cycle(), due, data))
            self.offered = None
        reference = None
        for shadow in self.shadows:
            reference = shadow.step()["dac_data"]
        self.rows.append({
            "rst_n": self.rst_n, "cmd_valid": valid, "cmd_data": data, "gate_valid": self.gate_valid,
            "gate_sample": sample, "out": out, "window": self.window, "step": self.step_mark,
            "reference": reference, "test_mode": self.test_mode,
        })
        self.step_mark = False
        return out

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, cycle):
        while self.cycle() < cycle:
            self.step()

    def drain(self, extra=8):
        while self.queue or self.offered is not None:
            self.step()
        self.run(extra)

    def reset(self, length=8, keep_queue=False):
        self.rst_n = 0
        self.zero = None
        if not keep_queue:
            self.queue = []
            self.offered = None
        self.run(length)
        self.rst_n = 1
        self.zero = self.now + 5

    def clone(self):
        rows = self.rows
        shadows = self.shadows
        self.rows = []
        self.shadows = []
        twin = copy.deepcopy(self)
        self.rows = rows
        self.shadows = shadows
        twin.base = self.base + len(rows)
        return twin

    # common set-ups

    def load(self, points):
        for index, (amplitude, offset) in points.items():
            self.send(env_point(self.rng, index, amplitude, offset))
        self.drain(2)

    def configure(self, settings):
        # one field at a time over all tones, in slot order, so that the link runs at one word a cycle
        for field in ("freq", "amp", "stark"):
            for tone in SLOT_ORDER:
                if tone not in settings:
                    continue
                value = settings[tone]
                if field == "freq":
                    self.send(tone_freq(self.rng, tone, value["freq"]))
                elif field == "amp":
                    self.send(tone_amp(self.rng, tone, value["amp"]))
                else:
                    self.send(tone_stark(self.rng, tone, value["c1"], value["c2"], value["channel"]))
        self.drain(4)

    def random_settings(self, tones=range(TONES), amp=(1024, 4095), stark=True):
        settings = {}
        channels = list(range(CHANNELS)) * 2
        self.rng.shuffle(channels)
        for tone in tones:
            settings[tone] = {
                "freq": self.rng.randrange(-int(0.3 * (1 << 28)), int(0.3 * (1 << 28))),
                "amp": self.rng.randint(*amp),
                "c1": self.rng.randrange(-1024, 1024) if stark else 0,
                "c2": self.rng.randrange(-1024, 1024) if stark else 0,
                "channel": channels[tone],
            }
        return settings

    def random_gate(self, new=0.25, junk=0.35):
        draw = self.rng.random()
        if draw < new:
            self.gate_pins = [self.rng.randrange(-2048, 2048) for _ in range(CHANNELS)]
            self.gate_valid = 1
        elif draw < new + junk:
            self.gate_pins = [self.rng.randrange(-2048, 2048) for _ in range(CHANNELS)]
            self.gate_valid = 0
        else:
            self.gate_valid = 0

    # output

    def write(self):
        lines = ["// generated by tests/gen_cases.py", f"{len(self.rows):x}"]
        for row in self.rows:
            out = row["out"]
            control = row["rst_n"] | row["cmd_valid"] << 1 | row["gate_valid"] << 2
            control |= int(row["step"]) << 3 | int(row["window"]) << 4 | row["test_mode"] << 5
            for known_bit, name in ((8, "cmd_ready"), (10, "dac_valid"), (12, "gate_frame")):
                if out[name] is not None:
                    control |= 1 << known_bit | out[name] << (known_bit + 1)
            active = out["gate_active"]
            if active is not None:
                control |= 1 << 14
            data = out["dac_data"]
            if data is not None:
                control |= 1 << 15
            reference = row["reference"]
            if reference is not None:
                control |= 1 << 16
            lines.append(f"{control:05x} {row['cmd_data']:016x} {row['gate_sample']:024x} "
                         f"{active or 0:04x} {data or 0:08x} {reference or 0:08x}")
        CASES.mkdir(parents=True, exist_ok=True)
        (CASES / f"{self.name}.hex").write_text("\n".join(lines) + "\n")


# shared stimulus pieces

def probe_phase(rng):
    """A phase whose top 14 bits give a tone sample that differs from the samples one step either side."""
    while True:
        theta = rng.randrange(1 << 14)
        samples = []
        for offset in (-1, 0, 1):
            s, c = sincos((theta + offset) % (1 << 14))
            samples.append((round_shift(65519 * c, 20), round_shift(65519 * s, 20)))
        if samples[0] != samples[1] and samples[1] != samples[2]:
            return theta << 14


def carry_probes(seq, tones, point):
    """Single-sample pulses whose first phase depends on a carry out of the low 14 phase bits."""
    rng = seq.rng
    for tone in tones:
        for frequency, low in ((0, 0x3FFF), (0x3FFF, 0x0001), (1, 0x3FFF), (MASK28, 0x0000)):
            base = probe_phase(rng)
            seq.send(tone_freq(rng, tone, frequency))
            seq.send(pulse_start(rng, tone, point, point, phase=(base | low) & MASK28))
    seq.drain(4)


def tone_sample(amplitude, envelope, theta):
    scaled = (amplitude * envelope + 2048) >> 12
    return round_shift(scaled * COSINE[theta], 20), round_shift(scaled * SINE[theta], 20)


def sensitive_theta(rng, errors, amplitude, low, thetas=None):
    """A phase whose sample changes under every one of the given phase errors, for phases ending in low."""
    while True:
        theta = rng.choice(thetas) if thetas is not None else rng.randrange(1 << 14)
        phase = theta << 14 | low
        sample = tone_sample(amplitude, 0xFFFF, theta)
        if all(tone_sample(amplitude, 0xFFFF, ((phase + error) & MASK28) >> 14) != sample for error in errors):
            return theta


def solve_tone(target):
    """An amplitude and phase whose tone sample at envelope 0xFFFF is exactly target (I, Q)."""
    radius = math.hypot(*target)
    angle = math.atan2(target[1], target[0]) / (2 * math.pi) * (1 << 14) - 0.5
    guess = int(radius * (1 << 20) / 32767 / 16)
    for amplitude in range(max(1, guess - 8), min(4095, guess + 8) + 1):
        for theta in range(int(angle) - 6, int(angle) + 7):
            theta %= 1 << 14
            if tone_sample(amplitude, 0xFFFF, theta) == target:
                return amplitude, theta
    return None


def frame_tones(target, limit=TONES):
    """Tone settings (amplitude, theta) whose samples add up to exactly target (sum I, sum Q)."""
    tones = []
    rest = list(target)
    while math.hypot(*rest) > 1500:
        theta = int(math.atan2(rest[1], rest[0]) / (2 * math.pi) * (1 << 14)) % (1 << 14)
        i, q = tone_sample(0xFFF, 0xFFFF, theta)
        tones.append((0xFFF, theta))
        rest = [rest[0] - i, rest[1] - q]
    pieces = [tuple(rest)]
    while pieces:
        piece = pieces.pop()
        if piece == (0, 0):
            continue
        found = solve_tone(piece)
        if found is None:
            half = (piece[0] // 2, piece[1] // 2)
            pieces += [half, (piece[0] - half[0], piece[1] - half[1])]
            continue
        tones.append(found)
    if len(tones) > limit:
        raise RuntimeError(f"frame sum {target} needs {len(tones)} tones")
    return tones


def power_up(seq, length=10):
    seq.rst_n = 0
    seq.reset(length)


# runs

def workload(seq):
    rng = seq.rng
    power_up(seq)
    table = {}
    for first in (0, 200, 288, 480):
        table.update(chirp_segment(rng, first, 32))
    seq.load(table)
    seq.configure(seq.random_settings(amp=(1500, 4095)))
    seq.send(gain(rng, 0x3400, 0x2C00))
    seq.drain(4)
    seq.gate_update = lambda s: s.random_gate()

    segments = [(0, 31), (200, 231), (288, 319), (480, 511), (480, 31), (8, 23), (296, 319), (204, 220)]
    begin = writeback(0, seq.cycle() + 8)
    busy = set()
    ends = {}
    for k, tone in enumerate(SLOT_ORDER):
        cycle = begin + k
        start, end = rng.choice(segments)
        phase = rng.getrandbits(28) if rng.random() < 0.5 else None
        seq.at(cycle, pulse_start(rng, tone, start, end, phase))
        busy.add(cycle)
        ends[tone] = pulse_end(cycle, start, end)
    first_outputs = 4 * ((begin + 16) // 4 + 1) + 24

    # back-to-back restarts, mostly in the end point's own write-back cycle
    stop_after = begin + 5600
    for tone in SLOT_ORDER:
        while ends[tone] < stop_after:
            target = ends[tone] - 4 * rng.choice((0, 0, 0, 1, 2))
            while target in busy:
                target -= 4
            start, end = rng.choice(segments)
            phase = rng.getrandbits(28) if rng.random() < 0.2 else None
            seq.at(target, pulse_start(rng, tone, start, end, phase))
            busy.add(target)
            ends[tone] = pulse_end(target, start, end)

    # other commands to tones in flight, gains and unknown words at free cycles
    for _ in range(260):
        tone = rng.randrange(TONES)
        target = writeback(tone, rng.randrange(begin + 20, stop_after - 20))
        if target in busy:
            continue
        kind = rng.random()
        if kind < 0.3:
            word = tone_freq(rng, tone, rng.randrange(-int(0.3 * (1 << 28)), int(0.3 * (1 << 28))))
        elif kind < 0.5:
            word = tone_amp(rng, tone, rng.randrange(1024, 4096))
        elif kind < 0.7:
            word = tone_stark(rng, tone, rng.randrange(-1024, 1024), rng.randrange(-1024, 1024),
                              rng.randrange(CHANNELS))
        elif kind < 0.85:
            target = rng.randrange(begin + 20, stop_after - 20)
            if target in busy:
                continue
            word = gain(rng, rng.randrange(-0x5000, 0x5000), rng.randrange(-0x5000, 0x5000))
            seq.at(target, word)
            busy.add(target)
            continue
        else:
            target = rng.randrange(begin + 20, stop_after - 20)
            if target in busy:
                continue
            seq.at(target, unknown(rng, rng.choice((0x0, 0x8, 0x9, 0xA, 0xC, 0xD, 0xF)), tone))
            busy.add(target)
            continue
        seq.at(target, word)
        busy.add(target)

    # every tone is active in every frame from the first output frame to the first stop
    stop = writeback(0, max(ends.values()) + 8)
    window_start = first_outputs + 4
    window_end = 4 * ((stop_after - 3) // 4) + 24 - 5
    seq.run_until(window_start)
    seq.window = True
    seq.run_until(window_end + 1)
    seq.window = False
    for frame in range((window_start - 24) // 4, (window_end - 24) // 4 + 1):
        if not all(seq.model.was_active(tone, frame) for tone in range(TONES)):
            raise RuntimeError(f"workload: a tone is idle in frame {frame} of the throughput window")
    seq.drain(0)
    for k, tone in enumerate(SLOT_ORDER):
        seq.at(stop + k, pulse_stop(rng, tone))
    seq.drain(80)


def gate_steps(seq):
    rng = seq.rng
    power_up(seq)
    seq.load({index: (0xFFFF - rng.randrange(64), 0) for index in range(64)})
    settings = {tone: {"freq": 0x40000 + 0x1000 * tone, "amp": 0xFFF, "c1": -1024, "c2": 1023, "channel": 0}
                for tone in range(TONES)}
    seq.configure(settings)
    seq.send(gain(rng, GAIN_MAX, GAIN_MAX))
    seq.gate_valid = 1
    seq.gate_pins = [0] * CHANNELS
    seq.drain(4)

    def restart(tones, phase):
        for tone in SLOT_ORDER:
            if tone in tones:
                seq.send(pulse_start(rng, tone, 0, 63, phase))
        seq.drain(4)

    def measure(channel, tones, alignment):
        # search for a step that changes the first sample it can reach, out[4m]
        best = None
        for attempt in range(48):
            gate = seq.cycle()
            while gate % 4 != alignment:
                seq.step()
                gate = seq.cycle()
            old = seq.gate_pins[channel]
            new = -2048 if old >= 0 else 2047
            if attempt % 3 == 1:
                new = rng.randrange(-2048, 2048)
            earliest = min(first_output(gate, tone) for tone in tones) - gate
            trial_step = seq.clone()
            trial_hold = seq.clone()
            trial_step.gate_pins = list(seq.gate_pins)
            trial_step.gate_pins[channel] = new
            latency = None
            for offset in range(40):
                a = trial_step.step()["dac_data"]
                b = trial_hold.step()["dac_data"]
                if a != b:
                    latency = offset
                    break
            if latency is not None and latency == earliest:
                best = new
                break
            seq.run(4)
        if best is None:
            print(f"gate_steps: channel {channel} found no step reaching out[4m] at alignment {alignment}")
            best = new
        shadow = seq.clone()
        seq.shadows = [shadow]
        seq.gate_pins = list(seq.gate_pins)
        seq.gate_pins[channel] = best
        seq.step_mark = True
        seq.run(40)
        seq.shadows = []

    # every tone on the channel at each alignment, then the worst case with slot-0 tones only
    for channel in range(CHANNELS):
        for tone in SLOT_ORDER:
            seq.send(tone_stark(rng, tone, -1024, 1023, channel))
        restart(range(TONES), 0x4000000)
        measure(channel, range(TONES), channel % 4)
        measure(channel, range(TONES), (channel + 2) % 4)
    for tone in range(4, TONES):
        seq.send(pulse_stop(rng, tone))
    seq.drain(4)
    for channel in range(CHANNELS):
        for tone in range(4):
            seq.send(tone_stark(rng, tone, -1024 if channel % 2 else 1023, 1023 if channel % 2 else -1024, channel))
        seq.drain(4)
        restart(range(4), 0x4000000 + 0x100000 * channel)
        measure(channel, range(4), 0)
    seq.drain(40)


def collisions(seq):
    rng = seq.rng
    power_up(seq, 8)
    table = chirp_segment(rng, 0, 48)
    table.update(chirp_segment(rng, 470, 42))
    seq.load(table)
    seq.configure(seq.random_settings())
    seq.send(gain(rng, 0x4000, 0x4000))
    seq.drain(4)
    seq.gate_update = lambda s: s.random_gate()

    busy = set()

    def plan(cycle, word):
        while cycle in busy:
            cycle += 4
        busy.add(cycle)
        seq.at(cycle, word)
        return cycle

    def free(cycle):
        while cycle in busy:
            cycle += 1
        return cycle

    # first pulses, one a cycle
    begin = writeback(0, seq.cycle() + 8)
    pulses = {
        0: (0, 20), 1: (10, 30), 2: (470, 5), 3: (33, 33), 4: (5, 40), 5: (20, 30), 6: (0, 47), 7: (500, 511),
        8: (0, 0), 9: (511, 511), 10: (480, 40), 11: (47, 47), 12: (505, 3), 13: (14, 29), 14: (30, 44),
        15: (2, 17),
    }
    started = {}
    ends = {}
    for k, tone in enumerate(SLOT_ORDER):
        start, end = pulses[tone]
        phase = rng.getrandbits(28) if tone % 3 == 0 else None
        started[tone] = plan(begin + k, pulse_start(rng, tone, start, end, phase))
        ends[tone] = pulse_end(started[tone], start, end)

    # restart on an active tone, with and without a new phase
    plan(started[0] + 20, pulse_start(rng, 0, 40, 47, rng.getrandbits(28)))
    plan(started[10] + 48, pulse_start(rng, 10, 471, 490))
    plan(started[15] + 8, pulse_start(rng, 15, 2, 17))

    # start in the write-back cycle of the end point, and one write-back later
    plan(ends[1], pulse_start(rng, 1, 40, 47))
    plan(ends[13], pulse_start(rng, 13, 480, 490, rng.getrandbits(28)))
    plan(ends[7] + 4, pulse_start(rng, 7, 470, 475))

    # stops on active tones, at the end point and on idle tones
    plan(started[4] + 40, pulse_stop(rng, 4))
    plan(ends[14], pulse_stop(rng, 14))
    plan(ends[8] + 8, pulse_stop(rng, 8))
    plan(started[3] + 12, pulse_stop(rng, 3))

    # commands to tones whose samples are in flight, two to one tone four cycles apart
    for tone in (5, 6, 12, 2, 10):
        first = plan(started[tone] + 8, tone_freq(rng, tone, rng.getrandbits(28)))
        plan(first + 4, tone_freq(rng, tone, rng.getrandbits(28)))
        plan(first + 12, tone_amp(rng, tone, rng.randrange(4096)))
        plan(first + 16, tone_stark(rng, tone, rng.randrange(-1024, 1024), rng.randrange(-1024, 1024),
                                    rng.randrange(CHANNELS)))

    # unknown opcodes that look like real commands to active tones
    for opcode in (0x0, 0x8, 0x9, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF):
        tone = rng.choice((6, 10, 12, 2))
        seq.at(free(begin + 24 + 6 * opcode), unknown(rng, opcode, tone))
        busy.add(free(begin + 24 + 6 * opcode))

    # gain changes around the cycle (4m+14) that fixes a frame's gain
    for k, offset in enumerate((12, 13, 14, 15)):
        cycle = free(4 * ((begin + 60 + 24 * k) // 4) + offset - 4 * (1 if offset > 13 else 0))
        busy.add(cycle)
        seq.at(cycle, gain(rng, rng.randrange(-0x8000, 0x8000), rng.randrange(-0x8000, 0x8000)))

    seq.drain(60)

    # back-to-back words to one tone through a full buffer
    for tone in (9, 3, 14):
        seq.send(tone_freq(rng, tone, rng.getrandbits(28)), tone_freq(rng, tone, rng.getrandbits(28)),
                 tone_amp(rng, tone, rng.randrange(2048, 4096)), unknown(rng, 0xC, tone),
                 tone_stark(rng, tone, rng.randrange(-1024, 1024), rng.randrange(-1024, 1024),
                            rng.randrange(CHANNELS)),
                 pulse_start(rng, tone, 0, 30, rng.getrandbits(28)), pulse_stop(rng, tone),
                 pulse_start(rng, tone, 31, 31), pulse_start(rng, tone, 471, 47),
                 gain(rng, rng.randrange(-0x6000, 0x6000), rng.randrange(-0x6000, 0x6000)))
    seq.drain(200)

    # every opcode on every tone once more, with idle gaps on the link
    for tone in range(TONES):
        words = [tone_freq(rng, tone, rng.getrandbits(28)), tone_amp(rng, tone, rng.randrange(4096)),
                 tone_stark(rng, tone, rng.randrange(-1024, 1024), rng.randrange(-1024, 1024), tone % 8),
                 pulse_start(rng, tone, rng.randrange(0, 40), 47, rng.getrandbits(28) if tone & 1 else None),
                 unknown(rng, rng.choice((0x0, 0x8, 0xB, 0xD, 0xE)), tone)]
        for word in words:
            seq.send(word)
        seq.drain(rng.randrange(0, 6))
    seq.drain(120)
    for tone in SLOT_ORDER:
        seq.send(pulse_stop(rng, tone))
    seq.drain(80)

    # end points with every bit set and every bit clear, two samples each
    for tone in SLOT_ORDER:
        seq.send(tone_amp(rng, tone, rng.randrange(2048, 4096)))
    for start, end in ((510, 511), (511, 0)):
        for tone in SLOT_ORDER:
            seq.send(pulse_start(rng, tone, start, end, rng.getrandbits(28)))
        seq.drain(40)

    # other tone commands in mid-pulse, whose bits at the end-point field differ from the end
    def away(word):
        while (word >> 12 & 0x1FF) == 30:
            word ^= rng.randrange(1, 0x200) << 12
        return word
    for tone in SLOT_ORDER:
        seq.send(pulse_start(rng, tone, 0, 30, rng.getrandbits(28)))
    for tone in SLOT_ORDER:
        seq.send(away(tone_amp(rng, tone, rng.randrange(1024, 4096))))
    for tone in SLOT_ORDER:
        seq.send(away(tone_freq(rng, tone, rng.getrandbits(28))))
    for tone in SLOT_ORDER:
        seq.send(away(tone_stark(rng, tone, rng.randrange(-1024, 1024), rng.randrange(-1024, 1024),
                                 rng.randrange(CHANNELS))))
    seq.drain(160)


def envelope(seq):
    rng = seq.rng
    power_up(seq, 8)
    seq.configure(seq.random_settings())
    seq.gate_update = lambda s: s.random_gate(new=0.1, junk=0.2)

    # even points, then odd points of the same words
    even = chirp_segment(rng, 0, 64)
    odd = chirp_segment(rng, 0, 64, peak=50000, sweep=-20000)
    seq.load({index: value for index, value in even.items() if index % 2 == 0})
    seq.load({index: value for index, value in odd.items() if index % 2 == 1})

    # both halves played by every lane
    for k, tone in enumerate(SLOT_ORDER):
        start = (4 * k) % 48
        seq.send(pulse_start(rng, tone, start, start + 15, rng.getrandbits(28) if k % 2 else None))
    seq.drain(100)

    # pairs of one word back to back, a point written twice, and points across the index bits
    scattered = [0x155, 0x0AA, 0x1FF, 0x100, 0x0FF, 0x101, 0x1FE, 0x080, 0x17F, 0x040]
    values = {}
    for index in (300, 301, 128, 129, 254, 255, 0x155, 0x0AA, 0x1FF, 0x100, 0x0FF, 0x101, 0x1FE, 0x080,
                  0x17F, 0x040):
        values[index] = (rng.randrange(0x8000, 0x10000), rng.randrange(-0x8000, 0x8000))
        seq.send(env_point(rng, index, *values[index]))
    values[301] = (rng.randrange(0x8000, 0x10000), rng.randrange(-0x8000, 0x8000))
    seq.send(env_point(rng, 301, *values[301]))
    seq.drain(4)
    probes = [300, 301, 128, 129, 254, 255] + scattered
    for k, index in enumerate(probes):
        tone = SLOT_ORDER[k % TONES]
        seq.send(pulse_start(rng, tone, index, index))
    seq.drain(40)
    for k, index in enumerate(probes):
        tone = SLOT_ORDER[(k + 5) % TONES]
        seq.send(pulse_start(rng, tone, index, index, rng.getrandbits(28)))
    seq.drain(40)

    # a point write behind active tones waits, and the words behind it fill the buffer
    for tone in (0, 5, 10, 15):
        seq.send(pulse_start(rng, tone, 10, 30))
    seq.drain(0)
    seq.run(6)
    values[20] = (rng.randrange(0x8000, 0x10000), rng.randrange(-0x8000, 0x8000))
    seq.send(env_point(rng, 20, *values[20]), tone_freq(rng, 3, rng.getrandbits(28)),
             gain(rng, 0x5000, 0x3000), pulse_start(rng, 7, 18, 22), env_point(rng, 21, 0xFFFF, 0x7FFF),
             pulse_start(rng, 12, 19, 21, rng.getrandbits(28)))
    seq.drain(60)
    for k, tone in enumerate(SLOT_ORDER):
        seq.send(pulse_start(rng, tone, 16 + k % 8, 24 + k % 8))
    seq.drain(120)

    # a point write behind a single active tone, which the tone plays near its end
    for tone in SLOT_ORDER:
        seq.send(pulse_start(rng, tone, 0, 40, rng.getrandbits(28)),
                 env_point(rng, 36, rng.randrange(0x8000, 0x10000), rng.randrange(-0x8000, 0x8000)),
                 unknown(rng, 0x8, tone), unknown(rng, 0xE, tone), tone_amp(rng, tone, rng.randrange(2048, 4096)))
        seq.drain(8)
    seq.drain(60)


def idle_tones(seq):
    rng = seq.rng
    power_up(seq, 8)
    table = chirp_segment(rng, 0, 40)
    table.update(chirp_segment(rng, 500, 12))
    seq.load(table)
    seq.configure(seq.random_settings())
    seq.send(gain(rng, 0x4800, 0x3800))
    seq.drain(0)
    seq.gate_update = lambda s: s.random_gate(new=0.3, junk=0.3)

    # configured, idle and drifting with the gate samples for 150 frames
    seq.run(400)
    for tone in SLOT_ORDER[::2]:
        seq.send(tone_freq(rng, tone, rng.getrandbits(28)),
                 tone_stark(rng, tone, rng.randrange(-1024, 1024), rng.randrange(-1024, 1024),
                            rng.randrange(CHANNELS)))
    seq.run(200)

    # first pulses keep the phase that the idle tone accumulated
    for k, tone in enumerate(SLOT_ORDER):
        start = (3 * k) % 28
        seq.send(pulse_start(rng, tone, start, start + 8 + k % 4, rng.getrandbits(28) if k % 5 == 0 else None))
    seq.drain(60)

    # idle again at end points that hold a frequency offset
    seq.run(300)
    for k, tone in enumerate(SLOT_ORDER[::-1]):
        seq.send(pulse_start(rng, tone, 500 + k % 12, (3 + k) % 40))
    seq.drain(120)


def reset_state(seq):
    """Pulses on tones whose fields keep their reset values, so that every reset value reaches dac_data."""
    rng = seq.rng
    error_bits = [1 << k for k in range(28)]
    linear = [(1 << k) * 2047 for k in range(10)] + [-1024 * 2047]
    quadratic = [(1 << k) * 2046 for k in range(10)] + [-1024 * 2046]
    reachable = list(range(512)) + list(range((1 << 14) - 512, 1 << 14))
    thetas = [sensitive_theta(rng, error_bits, 0x7FF, 0x3FFF, reachable) for _ in range(4)]
    table = {index: (0xFFFF, 0) for index in range(100, 105)}
    for tone, theta in enumerate(thetas):
        table[110 + tone] = (0xFFFF, ((theta - (1 << 14) if theta >= 512 else theta) << 6) + 63)
    seq.gate_update = None
    seq.gate_valid = 1
    seq.gate_pins = [0] * CHANNELS
    seq.load(table)

    # nothing written, so the amplitude is zero
    seq.reset(8)
    seq.send(gain(rng, GAIN_MAX, GAIN_MAX))
    for tone in SLOT_ORDER:
        seq.send(pulse_start(rng, tone, 100, 103, 0))
    seq.drain(60)

    # amplitude only, with one step of any other field moving the phase across a table step
    seq.reset(8)
    seq.gate_pins = [2047] + [rng.randrange(-2048, 2048) for _ in range(CHANNELS - 1)]
    for tone in SLOT_ORDER:
        seq.send(tone_amp(rng, tone, 0x7FF))
    seq.send(gain(rng, GAIN_MAX, GAIN_MAX))
    for tone in SLOT_ORDER:
        theta = sensitive_theta(rng, error_bits + linear + quadratic, 0x7FF, 0x3FFF)
        seq.send(pulse_start(rng, tone, 104, 104, theta << 14 | 0x3FFF))
    seq.drain(60)

    # the slot-0 tones read their phase in cycle 0, before any write-back. A gate sample of 255 for one
    # frame with c1 = 1 fills the low phase bits, so that a reset phase error carries into the table index.
    seq.reset(8)
    seq.gate_pins = [0] * CHANNELS
    for tone in range(4):
        seq.send(tone_amp(rng, tone, 0x7FF), tone_stark(rng, tone, 1, 0, tone))
    seq.send(gain(rng, GAIN_MAX, GAIN_MAX))
    seq.drain(4)
    marks = {}
    first = writeback(0, seq.cycle() + 12)
    for tone in range(4):
        cycle = first + 12 * tone
        seq.at(cycle, pulse_start(rng, tone, 110 + tone, 110 + tone))
        marks[cycle] = (tone, 255)
        marks[cycle + 4] = (tone, 0)

    def gate(s):
        if s.cycle() in marks:
            channel, value = marks[s.cycle()]
            s.gate_pins = list(s.gate_pins)
            s.gate_pins[channel] = value
    seq.gate_update = gate
    seq.drain(60)
    seq.gate_update = None


def reset_mid(seq):
    rng = seq.rng
    power_up(seq, 8)
    table = chirp_segment(rng, 0, 40)
    seq.load(table)
    settings = seq.random_settings()

    def traffic(pulses=True):
        seq.configure(settings)
        seq.send(gain(rng, rng.randrange(0x2000, 0x6000), rng.randrange(-0x6000, -0x2000)))
        if pulses:
            for tone in SLOT_ORDER:
                start = rng.randrange(0, 20)
                seq.send(pulse_start(rng, tone, start, start + rng.randrange(8, 20), rng.getrandbits(28)))

    seq.gate_update = lambda s: s.random_gate()

    # mid-pulse, with words waiting on the link and one offered as rst_n falls
    traffic()
    seq.drain(30)
    for alignment, length, extra in ((0, 8, 0), (1, 8, 3), (2, 9, 1), (3, 8, 2), (1, 12, 0)):
        seq.send(*[tone_freq(rng, tone, rng.getrandbits(28)) for tone in rng.sample(range(TONES), 5)])
        seq.run(1 + extra)
        while seq.cycle() % 4 != alignment:
            seq.step()
        seq.reset(length, keep_queue=True)
        traffic()
        seq.drain(rng.randrange(20, 60))

    # a word offered in cycle 0, and one offered from the cycle rst_n rises
    seq.reset(8)
    seq.queue.append((0, None, tone_amp(rng, 6, 0xABC)))
    traffic()
    seq.drain(40)
    seq.reset(8)
    traffic()
    seq.drain(40)

    # point writes cut by a reset at every offset from their read cycle
    seq.drain(80)
    for offset in (-3, -2, -1, 0, 1, 2):
        index = 2 * (offset + 3) + (offset & 1)
        seq.drain(0)
        target = seq.cycle() + 4
        seq.queue.append((target, None, env_point(rng, index, rng.randrange(0x8000, 0x10000),
                                                  rng.randrange(-0x8000, 0x8000))))
        seq.run_until(target + 2 + offset)
        seq.reset(8)
        traffic(pulses=False)
        seq.send(pulse_start(rng, 1, index, index), pulse_start(rng, 4, index ^ 1, index ^ 1),
                 pulse_start(rng, 10, index, index + 1), pulse_start(rng, 15, index ^ 1, index ^ 1))
        seq.drain(60)

    reset_state(seq)

    # resets with test_mode high take effect at the next edge, with pulses in flight
    seq.gate_update = lambda s: s.random_gate()
    seq.test_mode = 1
    traffic()
    seq.drain(0)
    for length in (1, 2, 1):
        seq.run(rng.randrange(30, 50))
        seq.rst_n = 0
        seq.run(length)
        seq.rst_n = 1
        seq.zero = None
        traffic()
        seq.drain(0)
    seq.run(120)
    seq.test_mode = 0
    seq.run(40)


def reset_random(seq):
    rng = seq.rng
    seq.rst_n = 1
    seq.gate_update = lambda s: s.random_gate()
    seq.run(4)
    seq.reset(8)
    seq.queue.append((0, None, tone_amp(rng, 0, 0x800)))
    seq.load(chirp_segment(rng, 100, 24))
    seq.configure(seq.random_settings())
    seq.send(gain(rng, 0x5000, 0x5000))
    for tone in SLOT_ORDER:
        seq.send(pulse_start(rng, tone, 100 + rng.randrange(8), 110 + rng.randrange(14), rng.getrandbits(28)))
    seq.drain(60)
    for tone in rng.sample(range(TONES), 8):
        seq.send(tone_stark(rng, tone, rng.randrange(-1024, 1024), rng.randrange(-1024, 1024), rng.randrange(8)),
                 pulse_start(rng, tone, 104 + tone % 4, 123))
    seq.drain(200)


def limits(seq):
    rng = seq.rng
    power_up(seq, 8)
    table = {index: (0xFFFF, 0) for index in range(16)}
    table.update({index: (0xFFFF, 0x7FFF if index % 2 else -0x8000) for index in range(16, 32)})
    table.update({32: (0, 0), 33: (0xFFFF, 0x0001), 34: (0x0001, -1)})
    seq.load(table)
    seq.gate_pins = [0] * CHANNELS
    seq.gate_valid = 1

    # full scale, 16 tones in phase, at both gain limits
    flat = {tone: {"freq": 0, "amp": 0xFFF, "c1": 0, "c2": 0, "channel": tone % 8} for tone in range(TONES)}
    seq.configure(flat)
    seq.send(gain(rng, GAIN_MAX, GAIN_MIN))
    for tone in SLOT_ORDER:
        seq.send(pulse_start(rng, tone, 0, 15, 0x2000000))
    seq.drain(30)
    seq.send(gain(rng, GAIN_MIN, GAIN_MAX))
    seq.drain(20)
    seq.send(gain(rng, 0x5800, 0x5800))
    for tone in SLOT_ORDER:
        seq.send(pulse_start(rng, tone, 0, 15, 0xA000000))
    seq.drain(20)
    for tone in SLOT_ORDER:
        seq.send(pulse_start(rng, tone, 0, 15, 0x2000000))
    seq.drain(40)
    seq.send(gain(rng, 0, 0xFFFF))
    seq.drain(30)

    # phase wrap at the largest steps and the largest envelope offsets
    seq.send(gain(rng, 0x4000, 0x4000))
    for k, tone in enumerate(SLOT_ORDER):
        seq.send(tone_freq(rng, tone, (MASK28, 0x8000000, 0x7FFFFFF, 0x0000001)[k % 4]))
    for k, tone in enumerate(SLOT_ORDER):
        seq.send(pulse_start(rng, tone, 16, 31, (MASK28, 0x8000000, 0x7FFFFFF, 0)[k % 4]))
    seq.drain(80)

    # Stark coefficients and gate samples at their extremes
    for k, tone in enumerate(SLOT_ORDER):
        seq.send(tone_freq(rng, tone, 0),
                 tone_stark(rng, tone, (-1024, 1023)[k % 2], (1023, -1024)[(k // 2) % 2], k % 8))
    seq.gate_pins = [-2048, 2047, -1, 0, 2047, -2048, 1, -2047]
    for tone in SLOT_ORDER:
        seq.send(pulse_start(rng, tone, 0, 15, 0))
    seq.drain(20)
    seq.gate_pins = [2047, -2048, 0, -1, -2048, 2047, -2047, 1]
    seq.run(20)

    # gate_valid low holds the last sample while the pins change
    seq.gate_valid = 0
    for _ in range(40):
        seq.gate_pins = [rng.choice((-2048, 2047, 0)) for _ in range(CHANNELS)]
        seq.step()
    seq.gate_valid = 1
    seq.run(1)
    seq.gate_valid = 0
    for _ in range(30):
        seq.gate_pins = [rng.randrange(-2048, 2048) for _ in range(CHANNELS)]
        seq.step()
    seq.gate_valid = 1
    seq.drain(40)

    # single samples whose phase needs a carry or borrow out of the low phase bits
    seq.gate_pins = [0] * CHANNELS
    seq.send(gain(rng, GAIN_MAX, GAIN_MAX))
    seq.drain(4)
    carry_probes(seq, SLOT_ORDER, 1)
    seq.send(pulse_start(rng, 0, 32, 34), pulse_start(rng, 7, 33, 33), pulse_start(rng, 13, 34, 34))
    seq.drain(80)

    # frame sums that put the gain rounding on a tie or one step beside it
    for tone in SLOT_ORDER:
        seq.send(tone_freq(rng, tone, 0), tone_stark(rng, tone, 0, 0, 0))
    seq.drain(4)
    cases = [
        (0x2000, 0x2000, 8191, -8191), (0x2000, 0x2000, -12345, 4097), (0xE000, 0xE000, 1, -1),
        (0xE000, 0x2000, -3, 5), (0x0001, 0x0001, 8192, -8192), (0x0001, 0xFFFF, 8191, 8193),
        (0xFFFF, 0x0001, -8193, -8191), (0xFFFF, 0xFFFF, 8192, -8192), (0x0001, 0x0001, 8193, -8193),
        (0xFFFF, 0xFFFF, 8191, -8191), (0x6000, 0xA000, 7, -9), (0xA000, 0x6000, -20001, 9001),
    ]
    for gain_i, gain_q, sum_i, sum_q in cases:
        tones = frame_tones((sum_i, sum_q))
        seq.send(gain(rng, gain_i, gain_q))
        for tone, (amplitude, _) in zip(SLOT_ORDER, tones):
            seq.send(tone_amp(rng, tone, amplitude))
        for tone, (_, theta) in zip(SLOT_ORDER, tones):
            seq.send(pulse_start(rng, tone, 0, 15, theta << 14))
        seq.drain(100)


def sincos_sweep(seq):
    rng = seq.rng
    power_up(seq, 8)
    points = 256
    seq.load({index: (rng.randrange(0xE000, 0x10000), 0) for index in range(points)})
    step = 4 << 14
    settings = {tone: {"freq": step, "amp": rng.randrange(3584, 4096), "c1": 0, "c2": 0, "channel": tone % CHANNELS}
                for tone in range(TONES)}
    seq.configure(settings)

    def segment():
        length = rng.randint(40, points)
        start = rng.randrange(points - length + 1)
        return start, start + length - 1

    # The gain stays at its reset value of 1.0, so the odd phase of both filters puts every frame sum on
    # dac_data unchanged and one LSB of any tone sample reaches the port. The four tones of a lane play
    # the phases 4n to 4n+3 of one octant in the same frame, so they never share a table address there
    # and a sine error of one tone cannot cancel against another in the frame sum.
    begin = writeback(0, seq.cycle() + 8)
    samples = (1 << 14) // 4
    busy = set()
    ends = {}
    stops = {}
    for k, tone in enumerate(SLOT_ORDER):
        if tone < 4:
            first = 4 * rng.randrange(samples)
        cycle = begin + k
        start, end = segment()
        phase = ((first + tone // 4 - 4) << 14 | rng.getrandbits(14)) & MASK28
        seq.at(cycle, pulse_start(rng, tone, start, end, phase))
        busy.add(cycle)
        ends[tone] = pulse_end(cycle, start, end)
        stops[tone] = cycle + 4 * samples
    busy |= set(stops.values())

    # back-to-back pulses over random table segments
    for tone in SLOT_ORDER:
        while ends[tone] < stops[tone]:
            target = ends[tone]
            while target in busy:
                target -= 4
            start, end = segment()
            seq.at(target, pulse_start(rng, tone, start, end))
            busy.add(target)
            ends[tone] = pulse_end(target, start, end)

    # amplitude changes in mid-pulse
    for tone in range(TONES):
        for _ in range(12):
            target = writeback(tone, rng.randrange(begin + 20, stops[tone] - 20))
            if target not in busy:
                seq.at(target, tone_amp(rng, tone, rng.randrange(3584, 4096)))
                busy.add(target)

    for tone in SLOT_ORDER:
        seq.at(stops[tone], pulse_stop(rng, tone))
    seq.drain(80)


def held_points(seq):
    rng = seq.rng
    power_up(seq, 8)

    # every point distinct, and every rewrite on a half step between the loaded values
    amplitudes = rng.sample(range(POINTS), POINTS)
    offsets = rng.sample(range(POINTS), POINTS)
    seq.load({index: (0x1000 + 120 * amplitudes[index], 128 * offsets[index] - 0x8000) for index in range(POINTS)})
    spare = list(zip(rng.sample(range(POINTS), POINTS), rng.sample(range(POINTS), POINTS)))

    def rewrite(index):
        amplitude, offset = spare.pop()
        return env_point(rng, index, 0x1000 + 120 * amplitude + 60, 128 * offset - 0x8000 + 64)

    settings = seq.random_settings(amp=(2048, 4095))
    seq.configure(settings)
    seq.gate_update = lambda s: s.random_gate()

    busy = set()

    def plan(cycle, word):
        # a clash raises rather than moving the word, because every hazard needs its exact write-back cycle
        if cycle in busy:
            raise RuntimeError(f"held_points: two words planned for cycle {cycle}")
        busy.add(cycle)
        seq.at(cycle, word)

    def ending(tone, cycle, end, length):
        plan(cycle - 4 * length, pulse_start(rng, tone, (end - length + 1) % POINTS, end))

    def begin(gap=8):
        return writeback(0, seq.cycle() + gap)

    # first samples, one-point pulses at odd points
    start = begin()
    for k, tone in enumerate(SLOT_ORDER):
        word = 8 * k + 2
        length = 1 if (k + k // 4) % 2 else 4
        plan(start + k, pulse_start(rng, tone, 2 * word + 1, 2 * word + length))
        plan(start + 32 + k, pulse_start(rng, tone, 2 * word + 6, 2 * word + 5 + length))
        plan(start + 64 + k, pulse_start(rng, tone, 2 * word + 11, 2 * word + 11))
    seq.drain(40)

    # odd starts after a pulse in the same or another word
    for round_ in range(6):
        start = begin()
        for k, tone in enumerate(SLOT_ORDER):
            word = 128 + (8 * k + 3 * round_) % 120
            end, delay, first, last = (
                (2 * word, 0, 2 * word + 1, 2 * word + 3),
                (2 * word + 1, 0, 2 * word + 1, 2 * word + 2),
                (2 * word, 4, 2 * word + 1, 2 * word + 3),
                (2 * word + 1, 8, 2 * word + 1, 2 * word + 1),
                (2 * word, 0, 2 * word + 7, 2 * word + 9),
                (2 * word + 1, 4, 2 * word - 3, 2 * word - 2),
            )[(k + round_) % 6]
            ending(tone, start + 40 + k - delay, end, 7 - delay // 4)
            plan(start + 40 + k, pulse_start(rng, tone, first, last))
        seq.drain(40)

    # restarts in mid-pulse to odd points
    for round_ in range(5):
        start = begin()
        for k, tone in enumerate(SLOT_ORDER):
            word = 8 + (12 + 16 * k + 5 * round_) % 240
            last, first = (
                (2 * word, 2 * word + 1),
                (2 * word + 1, 2 * word + 1),
                (2 * word, 2 * word - 5),
                (2 * word + 1, 2 * word + 11),
                (2 * word + 1, 2 * word),
            )[(k + round_) % 5]
            plan(start + k, pulse_start(rng, tone, last - 8, last + 8))
            plan(start + 36 + k, pulse_start(rng, tone, first, first + 3))
        seq.drain(40)

    # across the wrap from 511 to 0
    for round_ in range(7):
        start = begin()
        for k, tone in enumerate(SLOT_ORDER):
            variant = (k + round_) % 7
            if variant < 4:
                first, last = ((508, 3), (509, 2), (511, 1), (510, 1))[variant]
                plan(start + k, pulse_start(rng, tone, first, last))
            else:
                end, first, last = ((0, 1, 2), (511, 1, 1), (510, 511, 0))[variant - 4]
                ending(tone, start + 24 + k, end, 6)
                plan(start + 24 + k, pulse_start(rng, tone, first, last))
        seq.drain(40)

    # odd half rewritten after an even last read
    # The point write is queued behind the pulses, so it reads in the cycle after the last tone's end
    # and the start behind it lands in that tone's next write-back, with one idle read in between.
    for round_ in range(16):
        spread = round_ // 4 + 1
        tones = [lane + 4 * ((round_ + spread * lane) % 4) for lane in range(4)]
        last_tone = tones[round_ // 4]
        others = [tone for tone in tones if tone != last_tone]
        start = begin()
        words = {}
        for lane, tone in enumerate(tones):
            words[tone] = 2 + 4 * (4 * round_ + lane)
            cycle = writeback(tone, start + 12 if tone == last_tone else start + 4 * others.index(tone))
            if (round_ + lane) % 2:
                plan(cycle, pulse_start(rng, tone, 2 * words[tone] - 3, 2 * words[tone] + 6))
                plan(cycle + 16, pulse_stop(rng, tone))
            else:
                plan(cycle, pulse_start(rng, tone, 2 * words[tone] - 3, 2 * words[tone]))
        odd = 2 * words[last_tone] + 1
        seq.send(rewrite(odd), pulse_start(rng, last_tone, odd, odd))
        for tone in others:
            seq.send(rewrite(2 * words[tone] + 1))
        for tone in others:
            seq.send(pulse_start(rng, tone, 2 * words[tone] + 1, 2 * words[tone] + 2))
        seq.drain(40)

    # stop and start at the same odd point
    for round_ in range(3):
        start = begin(28)
        for k, tone in enumerate(SLOT_ORDER):
            word = 8 + (20 + 15 * k + 7 * round_) % 240
            variant = (k + round_) % 3
            stop = start + 20 + k % 4 + 16 * (k // 4)
            last = 2 * word + (variant == 1)
            plan(stop - 20, pulse_start(rng, tone, last - 4, last + 8))
            plan(stop, pulse_stop(rng, tone))
            plan(stop + (8 if variant == 2 else 4), pulse_start(rng, tone, 2 * word + 1, 2 * word + 3))
        seq.drain(40)

    # reset in every cycle of a frame
    # The region registers assert in each cycle of a frame, while every lane is at L2 with a tone that read
    # its SRAM or played the odd point it kept. Starts then follow at the odd points of the words read last.
    for variant in range(8):
        start = begin()
        fall = start + 28 + (variant % 4 + 2) % 4
        loading_slot = (fall + 1) % 4
        targets = {}
        for k, tone in enumerate(SLOT_ORDER):
            word = 16 + (14 * k + 29 * variant) % 220
            last_read = fall + 2 - (fall + 1 - start - k) % 4
            reads = (last_read - start - k - 1) // 4
            last = 2 * word + (variant // 4 if tone // 4 == loading_slot else (k + variant) % 2)
            plan(start + k, pulse_start(rng, tone, (last - reads) % POINTS, (last - reads + 40) % POINTS))
            targets[tone] = last | 1
        seq.run_until(fall)
        seq.reset(8)
        busy.clear()
        seq.configure(settings)
        for k, tone in enumerate(SLOT_ORDER):
            if (k + variant) % 2:
                seq.send(rewrite(targets[tone]))
        seq.drain(4)
        start = begin()
        for k, tone in enumerate(SLOT_ORDER):
            plan(start + k, pulse_start(rng, tone, targets[tone], (targets[tone] + k % 3) % POINTS))
        seq.drain(40)

    seq.drain(60)
    if seq.slips:
        raise RuntimeError(f"held_points: {len(seq.slips)} timed words off their cycle")


def phase_step(seq, swap=None):
    rng = seq.rng
    fresh = copy.deepcopy(seq)
    power_up(seq, 8)
    seq.load({index: (0xF000 + rng.randrange(0x1000), rng.randrange(-0x1000, 0x1000)) for index in range(64)})
    settings = seq.random_settings(amp=(2048, 4095), stark=False)
    for tone in (2, 13):
        settings[tone]["c1"] = rng.choice((-1, 1)) * rng.randrange(512, 1024)
        settings[tone]["c2"] = rng.choice((-1, 1)) * rng.randrange(512, 1024)
    seq.configure(settings)
    seq.gate_update = lambda s: s.random_gate()

    busy = set()
    taken = {}
    ends = {}
    labels = []

    def plan(cycle, word):
        if cycle in busy:
            raise RuntimeError(f"phase_step: two words planned for cycle {cycle}")
        busy.add(cycle)
        seq.at(cycle, word)

    def start(cycle, tone, first, last, phase=None):
        plan(cycle, pulse_start(rng, tone, first, last, phase))
        ends[tone] = pulse_end(cycle, first, last)

    # A labelled step is played as a step of 0 in a second run of this function, whose dac_data
    # must differ, so that every such step is seen at the port.
    def labelled(label, value):
        labels.append(label)
        return 0 if label == swap else value

    def step(cycle, tone, value, label=None, issued=None):
        if (cycle - 1) % 4 != tone // 4:
            raise RuntimeError(f"phase_step: tone {tone} is not at L1 in cycle {cycle}")
        if label is not None:
            value = labelled(label, value)
        word = tone_phase_step(rng, tone, value)
        plan(cycle if issued is None else issued, word)
        taken[cycle] = word

    def play(until):
        while seq.cycle() < until:
            word = taken.pop(seq.cycle(), None)
            if word is not None and seq.model.issue != word:
                raise RuntimeError(f"phase_step: step to tone {word >> 56 & 0xF} not taken in cycle {seq.cycle()}")
            seq.step()

    # first pulses, tones 6, 12 and 15 idle
    begin = writeback(0, seq.cycle() + 8)
    for k, tone in enumerate(SLOT_ORDER):
        if tone == 14:
            start(begin + k, tone, 0, 15)
        elif tone not in (6, 12, 15):
            start(begin + k, tone, rng.randrange(8), 63, rng.getrandbits(28) if k % 2 else None)

    # active tones, one with Stark terms, and steps of 0 and of half a turn
    step(stepping(13, begin + 20), 13, rng.getrandbits(28), "stark")
    step(stepping(5, begin + 20), 5, rng.getrandbits(28), "active")
    step(stepping(8, begin + 24), 8, 0)
    step(stepping(9, begin + 28), 9, 1 << 27, "half turn")

    # the four tones of lane 3 in consecutive cycles
    first = stepping(3, begin + 32)
    for cycle in range(first, first + 4):
        tone = 3 + 4 * ((cycle - 1) % 4)
        step(cycle, tone, rng.getrandbits(28), f"lane 3 tone {tone}")

    # before a phase load to an active tone, and after one to an idle tone
    cycle = stepping(4, begin + 40)
    step(cycle, 4, rng.getrandbits(28), "before load")
    start(cycle + 2, 4, 8, 40, rng.getrandbits(28))
    cycle = writeback(12, begin + 48)
    start(cycle, 12, 0, 40, rng.getrandbits(28))
    step(cycle + 2, 12, rng.getrandbits(28), "after load")

    # a step that carries past 2**28 in the pre-add of the first sample
    cycle = writeback(10, begin + 56)
    base = 1 << 27 | rng.getrandbits(27)
    start(cycle, 10, 0, 63, base - settings[10]["freq"])
    step(cycle + 2, 10, (1 << 28) - base + rng.randrange(1 << 20, 1 << 26), "wrap")

    # two steps to one tone, four cycles apart
    cycle = stepping(1, begin + 64)
    step(cycle, 1, rng.getrandbits(28), "first of two")
    step(cycle + 4, 1, rng.getrandbits(28), "second of two")

    # the end point's sample at L1, and an idle tone
    step(ends[14] - 2, 14, rng.getrandbits(28), "end point")
    step(stepping(6, begin + 80), 6, rng.getrandbits(28), "idle")

    # A 0x8 word with a bit of 51 to 28 set is an unknown opcode. The second run clears the bit,
    # so the same word as a step must change dac_data.
    bit = rng.randrange(28, 52)
    word = tone_phase_step(rng, 0, 1 << 27 | rng.getrandbits(27))
    labels.append("unknown")
    if swap != "unknown":
        word |= 1 << bit
    plan(stepping(0, begin + 88), word)

    # behind a point write, which waits for the last pulse to end
    last = max(ends.values())
    plan(last - 16, env_point(rng, 5, 0xF000 + rng.randrange(0x1000), rng.randrange(-0x1000, 0x1000)))
    behind = stepping(9, last + 3)
    step(behind, 9, rng.getrandbits(28), "behind point write", issued=last - 15)
    play(behind + 1)

    # every tone from the phase it kept while idle
    begin = writeback(0, seq.cycle() + 4)
    for k, tone in enumerate(SLOT_ORDER):
        start(begin + k, tone, 0, 23)
    play(begin + 80)

    # The region registers assert one cycle before, in, and one cycle after the step's cycle. The
    # last reset is followed by a step offered from cycle 0, which tone 10 takes in cycle 3.
    for variant, tone in enumerate((7, 11, 3)):
        cycle = stepping(tone, seq.cycle() + 8)
        plan(cycle - 3, tone_phase_step(rng, tone, rng.getrandbits(28)))
        play(cycle - 4 + variant)
        if taken:
            raise RuntimeError(f"phase_step: steps planned for cycles {sorted(taken)} were not reached")
        seq.reset(8)
        busy.clear()
        if variant == 2:
            word = tone_phase_step(rng, 10, labelled("cycle 0", rng.getrandbits(28)))
            seq.queue.append((0, None, word))
            taken[3] = word
            play(4)
        seq.configure(settings)
        begin = writeback(0, seq.cycle() + 8)
        for k, tone in enumerate(SLOT_ORDER):
            start(begin + k, tone, 24, 39)
        play(begin + 40)
    seq.drain(60)

    if seq.slips:
        raise RuntimeError(f"phase_step: {len(seq.slips)} timed words off their cycle")
    if swap is None:
        samples = [row["out"]["dac_data"] for row in seq.rows]
        for label in labels:
            twin = copy.deepcopy(fresh)
            phase_step(twin, label)
            if [row["out"]["dac_data"] for row in twin.rows] == samples:
                raise RuntimeError(f"phase_step: the step '{label}' changes no dac_data sample")


def main():
    runs = {
        "workload": (workload, 1),
        "gate_steps": (gate_steps, 2),
        "collisions": (collisions, 3),
        "envelope": (envelope, 4),
        "idle_tones": (idle_tones, 5),
        "reset_mid": (reset_mid, 6),
        "reset_random": (reset_random, 7),
        "limits": (limits, 8),
        "sincos_sweep": (sincos_sweep, 9),
        "held_points": (held_points, 10),
        "phase_step": (phase_step, 11),
    }
    names = sys.argv[1:] or list(runs)
    for name in names:
        function, seed = runs[name]
        seq = Sequence(name, seed)
        function(seq)
        seq.write()
        print(f"{name}: {len(seq.rows)} cycles, {len(seq.slips)} timed words off their cycle")


if __name__ == "__main__":
    main()
