import os
import re
import sys

PAIRS = 4
TAPS = 8
STATES = 8
TRACEBACK_DEPTH = 48
BURST_LENGTH = 16
DEFAULT_LANES = 6

# REGISTER ADDRESSES
PAIR_EN = 0x20
ADAPT_EN = 0x21
LMS_SHIFT = 0x22
SNR_SHIFT = 0x23
PRED0 = 0x24
COEF_SEL = 0x30
COEF_LO = 0x31
COEF_HI = 0x32
WINDOW_CMD = 0x33

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# FIXED POINT
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def level(index):
    return (2 * index - 63) * 128


def read_lanes(override=None):
    if override is not None:
        if not 4 <= override <= 8:
            raise SystemExit(f"LANES {override} is outside 4 to 8")
        return override

    path = os.path.join(REPOSITORY, "rtl", "rx_dsp.sv")
    if not os.path.exists(path):
        print(f"rtl/rx_dsp.sv not found, using LANES = {DEFAULT_LANES}", file=sys.stderr)
        return DEFAULT_LANES

    with open(path) as source:
        text = source.read()
    match = re.search(r"parameter\s+(?:int\s+)?(?:unsigned\s+)?LANES\s*=\s*(\d+)", text)
    if match is None:
        raise SystemExit("rtl/rx_dsp.sv has no LANES parameter")
    return read_lanes(int(match.group(1)))


# ENCODER
def next_state(state, u):
    return ((state << 1) | u) & 7


def coset(state, u):
    c1 = u ^ (state & 1) ^ ((state >> 2) & 1)
    c0 = u ^ (state & 1) ^ ((state >> 1) & 1) ^ ((state >> 2) & 1)
    return 2 * c1 + (c1 ^ c0)


class Encoder:
    def __init__(self):
        self.state = 0

    def symbol(self, bits):
        u = bits & 1
        index = 4 * (bits >> 1) + coset(self.state, u)
        self.state = next_state(self.state, u)
        return index


# FRONT END
class FrontEnd:
    """Beats to FIFO words {first, pair, sample}, counted from the strobe."""

    def __init__(self):
        self.expect_low = None
        self.high = 0
        self.first = False

    def beat(self, strobe, data):
        if strobe:
            self.high = data
            self.first = True
            self.expect_low = True
            return None

        if self.expect_low is None:
            return None

        if not self.expect_low:
            self.high = data
            self.expect_low = True
            return None

        word = (self.first, self.high >> 6, signed(((self.high & 0x3F) << 8) | data, 14))
        self.first = False
        self.expect_low = False
        return word


# SLOT CONTROL
class SlotControl:
    """Per-pair double buffers, realigned on every frame start."""

    def __init__(self):
        self.count = [0] * PAIRS
        self.even = [0] * PAIRS
        self.slips = [0] * PAIRS

    def word(self, first, pair, sample, enables):
        if first:
            for other in range(PAIRS):
                if self.count[other] == 1:
                    self.slip(other)
            self.count = [0] * PAIRS

        # The frame start acts before the drop, so a disabled pair 0 still aligns the others.
        if not (enables >> pair) & 1:
            return None

        if self.count[pair] == 0:
            self.even[pair] = sample
            self.count[pair] = 1
            return None

        if self.count[pair] == 1:
            self.count[pair] = 2
            return (pair, self.even[pair], sample)

        self.slip(pair)
        return None

    def slip(self, pair):
        self.slips[pair] = min(self.slips[pair] + 1, 15)


# FFE
class Ffe:
    """LANES lanes of eight taps; lane l tap t sees overall delay 8l + t."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.depth = TAPS * lanes + 8
        self.history = [[0] * self.depth for _ in range(PAIRS)]
        self.coef = [[[0] * lanes for _ in range(TAPS)] for _ in range(PAIRS)]
        self.slot_count = [0] * PAIRS

    def clear(self, pair):
        self.slot_count[pair] = 0

    def sample(self, pair, lane, delay):
        return self.history[pair][TAPS * lane + delay]

    def convolve(self, pair):
        total = 0
        for lane in range(self.lanes):
            for tap in range(TAPS):
                product = self.sample(pair, lane, tap) * (self.coef[pair][tap][lane] >> 8)
                total += product >> 12
        return saturate(total >> 2, 16)

    def lms_taps(self, slot):
        phase = (slot - 2) % 4
        return (6 - 2 * phase, 7 - 2 * phase), slot - 2 - phase

    def adapt(self, pair, errors, lms_shift):
        taps, step = self.lms_taps(self.slot_count[pair])
        error = errors[step]
        for tap in taps:
            delay = tap + 2 * (self.slot_count[pair] - step)
            for lane in range(self.lanes):
                increment = (-(error * self.sample(pair, lane, delay))) >> lms_shift
                self.coef[pair][tap][lane] = saturate(self.coef[pair][tap][lane] + increment, 24)

    def slot(self, pair, even, odd, errors, adapt, samples_tagged, lms_shift):
        """One slot: convolution, LMS write-back, delay-line writes. Returns y and the LMS flag."""
        y = self.convolve(pair)

        _, step = self.lms_taps(self.slot_count[pair])
        update = adapt and samples_tagged and step >= 0
        if update:
            self.adapt(pair, errors, lms_shift)

        self.history[pair] = [odd, even] + self.history[pair][:-2]
        self.slot_count[pair] += 1
        return y, update


# TRELLIS DECODER
class Step:
    def __init__(self, error, best, decisions, metrics, burst):
        self.error = error
        self.best = best
        self.decisions = decisions
        self.metrics = metrics
        self.burst = burst


def metric_less(a, b):
    return signed(a - b, 20) < 0


class TrellisDecoder:
    def __init__(self):
        self.metric = [[0] * STATES for _ in range(PAIRS)]
        self.h1 = [[0] * STATES for _ in range(PAIRS)]
        self.h2 = [[0] * STATES for _ in range(PAIRS)]
        self.decisions = [[] for _ in range(PAIRS)]

    def clear(self, pair):
        self.metric[pair] = [0] * STATES
        self.h1[pair] = [0] * STATES
        self.h2[pair] = [0] * STATES
        self.decisions[pair] = []

    def branches(self, pair, y, p1, p2):
        """Branch metric and symbol index for every predecessor state and input bit."""
        metric = {}
        index = {}
        for state in range(STATES):
            prediction = (p1 * self.h1[pair][state] + p2 * self.h2[pair][state]) >> 6
            z = saturate(y - prediction, 16)
            for u in (0, 1):
                j = coset(state, u)
                t = z + (63 - 2 * j) * 128
                m = clamp((t + 512) >> 10, 0, 15)
                i = 4 * m + j
                distance = clamp(z - level(i), -2048, 2047)
                metric[state, u] = (distance >> 3) * (distance >> 3)
                index[state, u] = i
        return metric, index

    def step(self, pair, y, p1, p2):
        branch_metric, branch_index = self.branches(pair, y, p1, p2)

        # ADD COMPARE SELECT
        metric = [0] * STATES
        h1 = [0] * STATES
        h2 = [0] * STATES
        decision = [0] * STATES
        for new in range(STATES):
            u = new & 1
            candidate = []
            for x in (0, 1):
                old = (new >> 1) | (x << 2)
                candidate.append(((self.metric[pair][old] + branch_metric[old, u]) & 0xFFFFF, old))
            winner = 1 if metric_less(candidate[1][0], candidate[0][0]) else 0
            metric[new], old = candidate[winner]
            decision[new] = branch_index[old, u]
            h1[new] = clamp(y - level(decision[new]), -2048, 2047)
            h2[new] = self.h1[pair][old]

        best = 0
        for state in range(1, STATES):
            if metric_less(metric[state], metric[best]):
                best = state

        self.metric[pair] = metric
        self.h1[pair] = h1
        self.h2[pair] = h2
        self.decisions[pair].append(decision)
        error = clamp(y - level(decision[best]), -2048, 2047)

        step = len(self.decisions[pair]) - 1
        burst = None
        if step % 16 == 15 and step >= TRACEBACK_DEPTH - 1:
            burst = self.traceback(pair, step, best)
        return Step(error, best, decision, metric, burst)

    def traceback(self, pair, last, state):
        bits = []
        for k in range(last, last - TRACEBACK_DEPTH, -1):
            i = self.decisions[pair][k][state]
            bits.append(((i >> 2) << 1) | (state & 1))
            x = ((i >> 1) & 1) ^ (state & 1) ^ ((state >> 1) & 1)
            state = (state >> 1) | (x << 2)
        return bits[TRACEBACK_DEPTH - BURST_LENGTH:][::-1]


def decision_word(decisions):
    word = 0
    for state, index in enumerate(decisions):
        word |= index << (6 * state)
    return word


# SNR ESTIMATOR
class SnrEstimator:
    def __init__(self):
        self.power = [0] * PAIRS

    def clear(self, pair):
        self.power[pair] = 0

    def update(self, pair, error, shift):
        self.power[pair] += (16 * error * error - self.power[pair]) >> shift

    def noise(self, pair):
        return (self.power[pair] >> 11) & 0xFFFF


# FORMATTER
class Formatter:
    def __init__(self):
        self.bits = [0] * PAIRS
        self.count = [0] * PAIRS
        self.bytes = [[] for _ in range(PAIRS)]

    def symbol(self, pair, bits):
        self.bits[pair] |= bits << self.count[pair]
        self.count[pair] += 5
        if self.count[pair] >= 8:
            self.bytes[pair].append(self.bits[pair] & 0xFF)
            self.bits[pair] >>= 8
            self.count[pair] -= 8


# RECEIVER
class Receiver:
    """The datapath from front-end beats to framer bytes, driven by register writes."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.front_end = FrontEnd()
        self.slot_control = SlotControl()
        self.ffe = Ffe(lanes)
        self.decoder = TrellisDecoder()
        self.snr = SnrEstimator()
        self.formatter = Formatter()

        self.pair_enable = 0
        self.adapt_enable = 0
        self.lms_shift = 16
        self.snr_shift = 6
        self.pred = [0] * PAIRS
        self.coef_select = 0
        self.staging = [0] * lanes

        self.lms_tag = None
        self.errors = [[] for _ in range(PAIRS)]
        self.trace = []

    def write(self, address, data):
        if address == PAIR_EN:
            for pair in range(PAIRS):
                if (data >> pair) & 1 and not (self.pair_enable >> pair) & 1:
                    self.clear_pair(pair)
            self.pair_enable = data & 0xF
        elif address == ADAPT_EN:
            self.adapt_enable = data & 0xF
        elif address == LMS_SHIFT:
            self.lms_shift = data & 0x1F
        elif address == SNR_SHIFT:
            self.snr_shift = data & 0xF
        elif PRED0 <= address < PRED0 + PAIRS:
            self.pred[address - PRED0] = data
        elif address == COEF_SEL:
            self.coef_select = data & 0xFF
        elif address in (COEF_LO, COEF_HI):
            self.write_staging(address, data)
        elif address == WINDOW_CMD:
            self.window_command(data)
        else:
            raise ValueError(f"register 0x{address:02x} is not modelled")

    def write_staging(self, address, data):
        lane = self.coef_select & 7
        if lane >= self.lanes:
            return
        value = self.staging[lane] & 0xFFFFFF
        if address == COEF_LO:
            value = (value & 0xFF0000) | (data & 0xFFFF)
        else:
            value = (value & 0x00FFFF) | ((data & 0xFF) << 16)
        self.staging[lane] = signed(value, 24)

    def window_command(self, data):
        tap = (self.coef_select >> 3) & 7
        pair = (self.coef_select >> 6) & 3
        if data & 1:
            self.staging = list(self.ffe.coef[pair][tap])
        if data & 2:
            self.ffe.coef[pair][tap] = list(self.staging)

    def clear_pair(self, pair):
        self.ffe.clear(pair)
        self.decoder.clear(pair)
        self.snr.clear(pair)
        self.errors[pair] = []

    def predictor(self, pair):
        return signed(self.pred[pair], 8), signed(self.pred[pair] >> 8, 8)

    def next_enabled(self, pair):
        for offset in (1, 2, 3, 4):
            candidate = (pair + offset) % PAIRS
            if (self.pair_enable >> candidate) & 1:
                return candidate
        return None

    def beat(self, strobe, data):
        word = self.front_end.beat(strobe, data)
        if word is None or self.pair_enable == 0:
            return
        slot = self.slot_control.word(*word, self.pair_enable)
        if slot is not None:
            self.run_slot(*slot)

    def run_slot(self, pair, even, odd):
        slot = self.ffe.slot_count[pair]
        adapt = bool((self.adapt_enable >> pair) & 1)
        y, update = self.ffe.slot(pair, even, odd, self.errors[pair], adapt,
                                  self.lms_tag == pair, self.lms_shift)
        self.lms_tag = self.next_enabled(pair)

        p1, p2 = self.predictor(pair)
        step = self.decoder.step(pair, y, p1, p2)
        self.errors[pair].append(step.error)
        self.snr.update(pair, step.error, self.snr_shift)
        if step.burst is not None:
            for bits in step.burst:
                self.formatter.symbol(pair, bits)

        self.trace.append({
            "pair": pair, "slot": slot, "even": even, "odd": odd, "y": y,
            "update": update, "step": step, "power": self.snr.power[pair],
        })
