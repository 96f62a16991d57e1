"""Cycle-accurate, bit-exact model of yaqui_dds at its ports."""

from collections import namedtuple

from .halfband import even_taps
from .sincos import round_shift, sincos, table

LANES = 4
TONES = 16
SLOTS = TONES // LANES
CHANNELS = 8
POINTS = 512
PHASE_MASK = (1 << 28) - 1
GAIN_ONE = 0x4000
DAC_START = 24

TONE_FREQ = 0x1
TONE_AMP = 0x2
TONE_STARK = 0x3
PULSE_START = 0x4
PULSE_STOP = 0x5
ENV_POINT = 0x6
GAIN = 0x7
PHASE_STEP = 0x8
TONE_COMMANDS = (TONE_FREQ, TONE_AMP, TONE_STARK, PULSE_START, PULSE_STOP)

Context = namedtuple(
    "Context", "phase env_pos active freq env_end amp stark_c1 stark_c2 gate_chan"
)
IDLE = Context(0, 0, 0, 0, 0, 0, 0, 0, 0)

HB1_TAPS = even_taps("hb1")
HB2_TAPS = even_taps("hb2")
HB1_K = len(HB1_TAPS) // 2 - 1
HB2_K = len(HB2_TAPS) // 2 - 1


def sine_tables():
    rows = table()
    pairs = [sincos(theta, rows) for theta in range(1 << 14)]
    return [s for s, _ in pairs], [c for _, c in pairs]


SINE, COSINE = sine_tables()


class UnknownPointRead(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturated(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def gate_channels(word):
    return tuple(signed(word >> (12 * channel), 12) for channel in range(CHANNELS))


class YaquiDDS:
    """One step() is one clock cycle: the inputs are sampled by the edge that ends it, and the outputs are the
    port values before that edge, gated by this call's rst_n. None is an unknown value.

    After a step, cycle is the number of the cycle just modelled, or None before the first reset and while a
    held region reset keeps every register at its reset value. frame_active[m] has one bit a tone, set when
    the tone was active at its L0 read in frame m since the last reset.
    """

    def __init__(self):
        self.points = [[None] * POINTS for _ in range(LANES)]
        self.sync_first = None
        self.sync_out = None
        self.pipeline = [None, None]
        self.region = None
        self.known = False
        self.count = None
        self.from_reset = False
        self.cycle = None
        self.frame_active = []

    # reset state

    def _reset(self):
        self.known = True
        self.count = 0
        self.from_reset = True
        self.slot = 0
        self.frame_active = []

        self.entries = [IDLE] * TONES
        self.stage1 = [IDLE] * LANES
        self.stage2 = [(IDLE, 0, 0, 0)] * LANES
        self.stage3 = [(IDLE, 0, 0, 0, 0)] * LANES

        self.gate_word = 0
        self.gate_valid = 0
        self.broadcast = [gate_channels(0)] * LANES

        self.buffer = []
        self.issue = None
        self.env_pending = False
        self.env_read = [(None, None)] * LANES
        self.ready = 0
        self.gain_i = GAIN_ONE
        self.gain_q = GAIN_ONE

        self.tree = [(0, 0)] * 7
        self.sum_i = 0
        self.sum_q = 0
        self.product_i = 0
        self.product_q = 0
        self.x_i = 0
        self.x_q = 0
        self.hb1_i = [0] * len(HB1_TAPS)
        self.hb1_q = [0] * len(HB1_TAPS)
        self.hb2_i = [0] * len(HB2_TAPS)
        self.hb2_q = [0] * len(HB2_TAPS)
        self.dac = [0] * 11

        self.dac_valid = 0
        self.gate_frame = 0

    # inspection

    def sram(self, lane):
        return list(self.points[lane])

    def context(self, tone):
        if not self.known:
            return None
        entry = self.entries[tone]
        fields = entry._asdict()
        fields["stark_c1"] = entry.stark_c1 & 0x7FF
        fields["stark_c2"] = entry.stark_c2 & 0x7FF
        return fields

    def was_active(self, tone, frame):
        if frame < 0 or frame >= len(self.frame_active):
            return None
        return bool(self.frame_active[frame] >> tone & 1)

    # one clock cycle

    def step(self, rst_n=1, cmd_valid=0, cmd_data=0, gate_valid=0, gate_sample=0, scan_en=0, test_mode=0):
        if not rst_n:
            self.sync_first = 0
            self.sync_out = 0
        sync = self.sync_out

        if test_mode:
            reset = 0 if rst_n else 1
        else:
            reset = self.region

        outputs = self._outputs(sync)

        if self.count is None or (self.from_reset and reset == 1):
            self.cycle = None
        else:
            self.cycle = self.count

        # edge: synchronizer, reset pipeline, region registers
        self.region = None if self.pipeline[1] is None else 1 - self.pipeline[1]
        self.pipeline = [sync, self.pipeline[0]]
        if rst_n:
            self.sync_out = self.sync_first
            self.sync_first = 1

        # edge: every region
        if reset == 1:
            # the SRAM write strobe comes from a register loaded in the read cycle, so a point write whose
            # read came before the region reset still completes at the reset edge
            if self.known and self.env_pending:
                self._env_write()
            self._reset()
        elif reset == 0 and self.known:
            accept = bool(cmd_valid) and outputs["cmd_ready"] == 1
            self._advance(accept, cmd_data, gate_valid, gate_sample)
        else:
            self.known = False
            self.count = None

        return outputs

    def _outputs(self, sync):
        if not self.known:
            gated = 0 if sync == 0 else None
            return {
                "cmd_ready": gated,
                "dac_valid": gated,
                "dac_data": None,
                "gate_active": gated,
                "gate_frame": gated,
            }

        flags = 0
        frame = self.count // 4
        for m in range(max(frame - 17, 0), frame - 5):
            flags |= self.frame_active[m]

        def gated(value):
            if sync is None:
                return None
            return value if sync else 0

        return {
            "cmd_ready": gated(self.ready),
            "dac_valid": gated(self.dac_valid),
            "dac_data": self.dac[0],
            "gate_active": gated(flags),
            "gate_frame": gated(self.gate_frame),
        }

    def _advance(self, accept, cmd_data, gate_valid, gate_sample):
        slot = self.slot
        back_slot = (slot + 1) % SLOTS
        entries = self.entries

        # L0 context read
        read = [entries[lane + 4 * slot] for lane in range(LANES)]
        mask = 0
        for lane in range(LANES):
            if read[lane].active:
                mask |= 1 << (lane + 4 * slot)
        if slot == 0:
            self.frame_active.append(mask)
        else:
            self.frame_active[-1] |= mask
        idle = not any(entry.active for entry in entries)

        # L1 gate channel and SRAM read
        stage2 = []
        for lane in range(LANES):
            ctx = self.stage1[lane]
            v = self.broadcast[lane][ctx.gate_chan]
            q = (v * v + 1024) >> 11
            point = 0
            if ctx.active:
                point = self.points[lane][ctx.env_pos]
                if point is None:
                    raise UnknownPointRead(
                        f"lane {lane} reads unknown point {ctx.env_pos} in cycle {self.count}"
                    )
            stage2.append((ctx, v, q, point))

        # L2 envelope word and Stark products
        stage3 = []
        for lane in range(LANES):
            ctx, v, q, point = self.stage2[lane]
            stage3.append((ctx, point >> 16, signed(point, 16), ctx.stark_c1 * v, ctx.stark_c2 * q))

        # L3 update, L4 to L8 sample
        written = []
        tree_i = 0
        tree_q = 0
        for lane in range(LANES):
            ctx, envelope, offset, linear, quadratic = self.stage3[lane]
            phase = (ctx.phase + ctx.freq + (offset << 8) + linear + quadratic) & PHASE_MASK
            position = ctx.env_pos
            active = 0
            if ctx.active:
                if position != ctx.env_end:
                    position = (position + 1) % POINTS
                    active = 1
                theta = phase >> 14
                scaled = (ctx.amp * envelope + 2048) >> 12
                tree_i += round_shift(scaled * COSINE[theta], 20)
                tree_q += round_shift(scaled * SINE[theta], 20)
            written.append([phase, position, active])

        # command unit
        retire = False
        word = self.issue
        command_tone = None
        gains = None
        env_start = False
        stepped_lane = None
        if word is not None:
            opcode = word >> 60
            if opcode in TONE_COMMANDS:
                tone = word >> 56 & 0xF
                if back_slot == tone // 4:
                    command_tone = tone
                    retire = True
            elif opcode == GAIN:
                gains = (signed(word, 16), signed(word >> 16, 16))
                retire = True
            elif opcode == PHASE_STEP and not word >> 28 & 0xFFFFFF:
                # the step joins the pre-add of the sample at L1, so it waits for the slot after the tone's own
                tone = word >> 56 & 0xF
                if (slot - 1) % SLOTS == tone // 4:
                    stepped_lane = tone % 4
                    retire = True
            elif opcode == ENV_POINT:
                if self.env_pending:
                    retire = True
                elif idle:
                    index = (word >> 32) & 0x1FF
                    base = index & ~1
                    self.env_read = [(self.points[lane][base], self.points[lane][base + 1]) for lane in range(LANES)]
                    env_start = True
            else:
                retire = True

        # phase step
        if stepped_lane is not None:
            ctx, v, q, point = stage2[stepped_lane]
            stage2[stepped_lane] = (ctx._replace(phase=(ctx.phase + (word & PHASE_MASK)) & PHASE_MASK), v, q, point)

        # context write-back, merged with a tone command
        for lane in range(LANES):
            tone = lane + 4 * back_slot
            phase, position, active = written[lane]
            entry = entries[tone]
            if tone == command_tone:
                entry, phase, position, active = self._merge(word, entry, phase, position, active)
            entries[tone] = entry._replace(phase=phase, env_pos=position, active=active)

        # SRAM write of the envelope point
        if self.env_pending:
            self._env_write()
        self.env_pending = env_start

        # buffer and issue register
        if (word is None or retire) and self.buffer:
            self.issue = self.buffer[0]
            self.buffer = self.buffer[1:]
        elif retire:
            self.issue = None
        if accept:
            self.buffer = self.buffer + [cmd_data & ((1 << 64) - 1)]
        self.ready = 1 if len(self.buffer) < 2 else 0

        # adder tree, slot accumulator, gain, interpolators
        tree_held_i, tree_held_q = self.tree[0]
        self.tree = self.tree[1:] + [(tree_i, tree_q)]
        self.dac = self.dac[1:] + [0]
        if slot == 0:
            self._interpolate()
        if slot == 3:
            self.x_i = round_shift(self.product_i, 14)
            self.x_q = round_shift(self.product_q, 14)
        if slot == 2:
            self.product_i = self.sum_i * self.gain_i
            self.product_q = self.sum_q * self.gain_q
            self.sum_i = tree_held_i
            self.sum_q = tree_held_q
        else:
            self.sum_i += tree_held_i
            self.sum_q += tree_held_q
        if gains is not None:
            self.gain_i, self.gain_q = gains

        # gate input and rebroadcast registers
        if self.gate_valid:
            self.broadcast = [gate_channels(self.gate_word)] * LANES
        self.gate_word = gate_sample
        self.gate_valid = 1 if gate_valid else 0

        self.stage1 = read
        self.stage2 = stage2
        self.stage3 = stage3

        self.gate_frame = 1 if slot == 2 else 0
        self.dac_valid = 1 if self.count + 1 >= DAC_START else 0
        self.slot = (slot + 1) % SLOTS
        self.count += 1
        self.from_reset = False

    def _merge(self, word, entry, phase, position, active):
        opcode = word >> 60
        if opcode == TONE_FREQ:
            entry = entry._replace(freq=word & PHASE_MASK)
        elif opcode == TONE_AMP:
            entry = entry._replace(amp=word & 0xFFF)
        elif opcode == TONE_STARK:
            entry = entry._replace(
                stark_c1=signed(word, 11),
                stark_c2=signed(word >> 16, 11),
                gate_chan=(word >> 32) & 0x7,
            )
        elif opcode == PULSE_START:
            position = word & 0x1FF
            entry = entry._replace(env_end=(word >> 12) & 0x1FF)
            active = 1
            if word >> 23 & 1:
                phase = (word >> 24) & PHASE_MASK
        elif opcode == PULSE_STOP:
            active = 0
        return entry, phase, position, active

    def _env_write(self):
        word = self.issue
        index = (word >> 32) & 0x1FF
        base = index & ~1
        value = word & 0xFFFFFFFF
        for lane in range(LANES):
            low, high = self.env_read[lane]
            if index & 1:
                high = value
            else:
                low = value
            self.points[lane][base] = low
            self.points[lane][base + 1] = high

    def _interpolate(self):
        # x1[m] is held in this cycle (4m+16), so out[4m+r] is placed to reach the port in cycle 4m+24+r
        first_i = self._hb1(self.hb1_i, self.x_i)
        first_q = self._hb1(self.hb1_q, self.x_q)
        for branch in range(2):
            for half in range(2):
                index = 7 + 2 * branch + half
                i = self._hb2(self.hb2_i, first_i[branch], half)
                q = self._hb2(self.hb2_q, first_q[branch], half)
                self.dac[index] = (saturated(q) & 0xFFFF) << 16 | (saturated(i) & 0xFFFF)

    def _hb1(self, history, x):
        history.insert(0, x)
        history.pop()
        even = round_shift(sum(tap * value for tap, value in zip(HB1_TAPS, history)), 11)
        return even, history[HB1_K]

    def _hb2(self, history, y, half):
        if half == 0:
            history.insert(0, y)
            history.pop()
            return round_shift(sum(tap * value for tap, value in zip(HB2_TAPS, history)), 11)
        return history[HB2_K]
