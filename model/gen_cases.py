import argparse
import math
import os
import random

import mahlab_model as model
from mahlab_model import PAIRS, TAPS

# CHANNEL
# Pulse gain at half-symbol offsets from the symbol instant. Even samples see
# 2% post-cursor and 1% pre-cursor ISI; odd samples sit between two symbols.
PULSE = {-2: -0.004, -1: 0.45, 0: 1.0, 1: 0.45, 2: 0.006, 3: 0.01}
NOISE_SIGMA = 40.0
NOISE_POLE = math.sqrt(0.5)

LEAD_BEATS = 4
FLUSH_BEATS = 4

SETUP_LMS_SHIFT = 12
SETUP_SNR_SHIFT = 5
SETUP_PRED = (0x0020, 0xFE1E, 0x0222, 0xFC20)
MAIN_TAP = 1
MAIN_VALUE = 1 << 22

# name, seed, symbols a pair, enabled pairs, noise sigma
# The noisy case drives the slicer, error and sample clamps and makes
# decision errors, which the bit-exact compare still judges.
CASES = (
    ("workload", 101, 256, 0xF, NOISE_SIGMA),
    ("short", 102, 64, 0xF, NOISE_SIGMA),
    ("pairs02", 103, 128, 0x5, NOISE_SIGMA),
    ("single", 104, 128, 0x2, NOISE_SIGMA),
    ("noisy", 105, 64, 0xF, 450.0),
)

# The slip case loses pair 2's odd sample of frame 20, so pair 2 slips and
# realigns at the next frame start.
# Pairs 0 and 1 lose their odd sample in 17 frames, so their slip counts
# saturate at 15, and pair 2 gets a third word in frame 44, its second slip.
LOST_WORDS = {"slip": {(20, 2, 1), (44, 2, 2)} | {(frame, pair, 1) for frame in range(24, 41) for pair in (0, 1)}}
CASES += (("slip", 106, 64, 0xF, NOISE_SIGMA),)

# The edges case sends only the outermost level groups (m of 0 or 15) with
# noise, so the slicers clamp above the top and below the bottom level.
# Its predictors are near the ends of their range (+-1.98), so the whitened
# samples pass far beyond the outer levels and reach every slicer clamp.
EDGE_CASES = ("edges",)
EDGE_PRED = (0x7F7F, 0x8181, 0x7F81, 0x817F)
CASES += (("edges", 107, 64, 0xF, 300.0),)

# The diverge case sets an LMS step of 2^-2, far too large, so the equalizer
# diverges. Its coefficients, outputs and whitened samples then saturate at
# both ends, and a whitened sample lands just above a slicer's top level.
DIVERGE_CASES = ("diverge",)
DIVERGE_LMS_SHIFT = 2
CASES += (("diverge", 108, 64, 0xF, 150.0),)


def payload(generator, symbols, edges=False):
    if edges:
        return [(generator.choice((0, 15)) << 1) | generator.getrandbits(1) for _ in range(symbols)]
    return [generator.getrandbits(5) for _ in range(symbols)]


def transmit(bits):
    encoder = model.Encoder()
    return [model.level(encoder.symbol(value)) for value in bits]


def coloured_noise(generator, count, sigma, pole):
    drive = sigma * math.sqrt(1.0 - pole * pole)
    value = generator.gauss(0.0, sigma)
    noise = []
    for _ in range(count):
        noise.append(value)
        value = pole * value + generator.gauss(0.0, drive)
    return noise


def channel(generator, levels, sigma=NOISE_SIGMA, pulse=PULSE):
    """Half-symbol-spaced 14-bit samples, even at the symbol instants."""
    noise = coloured_noise(generator, 2 * len(levels), sigma, NOISE_POLE)
    samples = []
    for m in range(2 * len(levels)):
        signal = 0.0
        for offset, gain in pulse.items():
            if (m - offset) % 2 == 0 and 0 <= (m - offset) // 2 < len(levels):
                signal += gain * levels[(m - offset) // 2]
        samples.append(model.saturate(round(signal + noise[m]), 14))
    return samples


def stream(samples, lost=()):
    """Front-end beats: lead-in, one frame a symbol, flush.

    Words named (frame, pair, half) in lost are left out; a word named
    (frame, pair, 2) is sent a second time after the pair's odd sample."""
    beats = [(0, 0)] * LEAD_BEATS
    for n in range(len(samples[0]) // 2):
        for pair in range(PAIRS):
            for half in (0, 1, 2):
                if half == 2 and (n, pair, 2) not in lost:
                    continue
                if half < 2 and (n, pair, half) in lost:
                    continue
                half = min(half, 1)
                value = samples[pair][2 * n + half] & 0x3FFF
                strobe = int(pair == 0 and half == 0)
                beats.append((strobe, (pair << 6) | (value >> 8)))
                beats.append((0, value & 0xFF))

    # Strobes in every flush beat restart the count each time, so no word completes.
    beats += [(1, 0)] * FLUSH_BEATS
    return beats


def setup_writes(lanes, pair_enable, adapt_enable, pred=SETUP_PRED, lms_shift=SETUP_LMS_SHIFT):
    writes = [(model.LMS_SHIFT, lms_shift), (model.SNR_SHIFT, SETUP_SNR_SHIFT)]
    writes += [(model.PRED0 + pair, pred[pair]) for pair in range(PAIRS)]
    writes.append((model.ADAPT_EN, adapt_enable))

    # The staging word has no stated reset value, so its other lanes are zeroed first.
    for lane in range(1, lanes):
        writes += [(model.COEF_SEL, (MAIN_TAP << 3) | lane), (model.COEF_LO, 0), (model.COEF_HI, 0)]

    for pair in range(PAIRS):
        writes.append((model.COEF_SEL, (pair << 6) | (MAIN_TAP << 3)))
        writes.append((model.COEF_LO, MAIN_VALUE & 0xFFFF))
        writes.append((model.COEF_HI, MAIN_VALUE >> 16))
        writes.append((model.WINDOW_CMD, 2))

    writes.append((model.PAIR_EN, pair_enable))
    return writes


# FILES
def hex_value(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), f"0{digits}x")


def write_hex(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as out:
        for value in values:
            out.write(hex_value(value, digits) + "\n")


def write_text(folder, name, text):
    with open(os.path.join(folder, name), "w") as out:
        out.write(text)


def coef_lines(coef, lanes):
    return [(pair << 30) | (tap << 27) | (lane << 24) | (coef[pair][tap][lane] & 0xFFFFFF)
            for pair in range(PAIRS) for tap in range(TAPS) for lane in range(lanes)]


def regenerate_note():
    return ("Every file here is generated by ``model/gen_cases.py`` with fixed seeds.\n"
            "To regenerate it, run ``make cases`` from the repository root.\n")


# FULL CASES
def build_case(lanes, seed, symbols, pair_enable, sigma=NOISE_SIGMA, lost=None, edges=False, diverge=False):
    generator = random.Random(seed)
    bits = [payload(generator, symbols, edges) for _ in range(PAIRS)]
    samples = [channel(generator, transmit(bits[pair]), sigma) for pair in range(PAIRS)]
    beats = stream(samples, lost or ())
    writes = setup_writes(lanes, pair_enable, 0xF, EDGE_PRED if edges or diverge else SETUP_PRED,
                          DIVERGE_LMS_SHIFT if diverge else SETUP_LMS_SHIFT)

    receiver = model.Receiver(lanes)
    for address, data in writes:
        receiver.write(address, data)
    for strobe, data in beats:
        receiver.beat(strobe, data)
    return bits, beats, writes, receiver


def write_case(root, lanes, name, seed, symbols, pair_enable, sigma):
    bits, beats, writes, receiver = build_case(lanes, seed, symbols, pair_enable, sigma, LOST_WORDS.get(name),
                                               name in EDGE_CASES, name in DIVERGE_CASES)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)

    counts = [len(receiver.formatter.bytes[pair]) for pair in range(PAIRS)]
    coef = coef_lines(receiver.ffe.coef, lanes)
    meta = [len(beats), lanes] + counts + [symbols, len(writes), pair_enable, len(coef)]
    write_hex(folder, "meta.hex", meta, 8)
    write_hex(folder, "setup.hex", [(address << 16) | data for address, data in writes], 6)
    write_hex(folder, "fe.hex", [(strobe << 8) | data for strobe, data in beats], 3)
    write_hex(folder, "bytes.hex", [(pair << 8) | value for pair in range(PAIRS)
                                    for value in receiver.formatter.bytes[pair]], 3)
    write_hex(folder, "coef.hex", coef, 8)
    write_hex(folder, "noise.hex", [receiver.snr.noise(pair) for pair in range(PAIRS)], 4)

    enabled = ", ".join(str(pair) for pair in range(PAIRS) if (pair_enable >> pair) & 1)
    title = f"Case ``{name}``"
    text = (f"{title}\n{'=' * len(title)}\n\n"
            f"The front end sends {symbols} symbols of all four pairs, and pairs {enabled} are\n"
            f"enabled with adaptation on. The samples carry coloured noise of {sigma:g} LSB\n"
            f"standard deviation. The framer should send these bytes:\n\n"
            f".. list-table::\n   :header-rows: 1\n\n   * - pair\n     - bytes\n")
    for pair in range(PAIRS):
        text += f"   * - {pair}\n     - {counts[pair]}\n"
    text += "\n" + regenerate_note()
    write_text(folder, "README.rst", text)
    return counts


# UNIT VECTORS: TRELLIS DECODER
UNIT_SNR_SHIFT = 4


def pred_bus(values):
    bus = 0
    for pair, value in enumerate(values):
        bus |= (value & 0xFFFF) << (16 * pair)
    return bus


def tcm_files(folder, prefix, records, bursts):
    write_hex(folder, f"{prefix}_steps.hex",
              [(pair << 28) | ((y & 0xFFFF) << 12) | (step.error & 0xFFF)
               for pair, y, step, _ in records], 8)
    write_hex(folder, f"{prefix}_decisions.hex",
              [model.decision_word(step.decisions) for _, _, step, _ in records], 12)

    metrics = []
    for _, _, step, _ in records:
        value = step.best
        for state in reversed(range(model.STATES)):
            value = (value << 20) | step.metrics[state]
        metrics.append(value)
    write_hex(folder, f"{prefix}_metrics.hex", metrics, 41)

    write_hex(folder, f"{prefix}_power.hex", [power for _, _, _, power in records], 7)
    write_hex(folder, f"{prefix}_dec.hex", [(pair << 8) | value for pair, value in bursts], 3)


def tcm_four(lanes, seed, symbols):
    """FFE outputs of a four-pair receiver run, in slot order."""
    generator = random.Random(seed)
    bits = [payload(generator, symbols) for _ in range(PAIRS)]
    samples = [channel(generator, transmit(bits[pair])) for pair in range(PAIRS)]
    receiver = model.Receiver(lanes)
    for address, data in setup_writes(lanes, 0xF, 0xF):
        receiver.write(address, data)
    for strobe, data in stream(samples):
        receiver.beat(strobe, data)

    snr = model.SnrEstimator()
    records = []
    bursts = []
    for entry in receiver.trace:
        pair = entry["pair"]
        step = entry["step"]
        snr.update(pair, step.error, UNIT_SNR_SHIFT)
        records.append((pair, entry["y"], step, snr.power[pair]))
        bursts += [(pair, value) for value in step.burst or []]
    return records, bursts, pred_bus(SETUP_PRED)


def tcm_one(seed, steps, pair, p1, p2):
    """Noisy FFE outputs of one pair with outliers that reach every clamp."""
    generator = random.Random(seed)
    levels = transmit(payload(generator, steps))
    noise = coloured_noise(generator, steps, 150.0, 0.6)
    outliers = {20: 32767, 21: -32768, 40: 20000, 41: -12000, 60: 9000, 61: -8800, 75: 4000}

    decoder = model.TrellisDecoder()
    snr = model.SnrEstimator()
    records = []
    bursts = []
    for k in range(steps):
        y = model.saturate(round(levels[k] + noise[k]), 16)
        y = outliers.get(k, y)
        step = decoder.step(pair, y, p1, p2)
        snr.update(pair, step.error, UNIT_SNR_SHIFT)
        records.append((pair, y, step, snr.power[pair]))
        bursts += [(pair, value) for value in step.burst or []]

    values = [0] * PAIRS
    values[pair] = ((p2 & 0xFF) << 8) | (p1 & 0xFF)
    return records, bursts, pred_bus(values)

TCM_README = """Trellis decoder vectors
=======================

These vectors drive ``tcm_dec`` (and ``snr_est`` from its errors) with FFE
outputs and give every expected result per step. Run ``four`` interleaves
four pairs in slot order, taken from a receiver run with the usual setup.
Run ``one`` feeds pair 1 alone with heavier noise and outliers that reach
the ``sat16`` and clamp limits. Every context starts cleared, as after reset.

.. list-table::
   :header-rows: 1

   * - file
     - one line
   * - ``meta.hex``
     - line 0 steps of ``four``, 1 decoded symbols of ``four``, 2 steps of
       ``one``, 3 decoded symbols of ``one``, 4 ``SNR_SHIFT``
   * - ``pred.hex``
     - the ``pred[63:0]`` bus of ``four`` (line 0) and ``one`` (line 1)
   * - ``RUN_steps.hex``
     - one step: bits 29:28 pair, 27:12 ``y``, 11:0 expected ``err``
   * - ``RUN_decisions.hex``
     - the step's 48-bit ``u_tb`` word (state s in bits 6s+5..6s), written
       at address 64p + (k mod 64)
   * - ``RUN_metrics.hex``
     - bits 163:160 best state, then ``pm[7]`` down to ``pm[0]``, 20 bits
       each, after the step
   * - ``RUN_power.hex``
     - the pair's noise power P (27 bits) after the step
   * - ``RUN_dec.hex``
     - one decoded symbol: bits 9:8 pair, 4:0 ``dec_bits``; bursts in the
       order requested, oldest symbol first

"""


def write_unit_tcm(root, lanes):
    folder = os.path.join(root, "unit_tcm")
    os.makedirs(folder, exist_ok=True)
    four, four_bursts, four_pred = tcm_four(lanes, 201, 64)
    one, one_bursts, one_pred = tcm_one(202, 96, 1, 40, -20)

    tcm_files(folder, "four", four, four_bursts)
    tcm_files(folder, "one", one, one_bursts)
    write_hex(folder, "meta.hex", [len(four), len(four_bursts), len(one), len(one_bursts),
                                   UNIT_SNR_SHIFT], 8)
    write_hex(folder, "pred.hex", [four_pred, one_pred], 16)
    write_text(folder, "README.rst", TCM_README + regenerate_note())


# UNIT VECTORS: FFE
def ffe_files(folder, prefix, lanes, initial, slots):
    write_hex(folder, f"{prefix}_coef_init.hex", coef_lines(initial, lanes), 8)
    write_hex(folder, f"{prefix}_slots.hex",
              [(pair << 60) | ((even & 0xFFFF) << 44) | ((odd & 0xFFFF) << 28)
               | ((y & 0xFFFF) << 12) | (error & 0xFFF)
               for pair, even, odd, y, error, _, _ in slots], 16)

    lms = []
    for pair, _, _, _, _, taps, coef in slots:
        for tap in taps:
            for lane in range(lanes):
                lms.append((pair << 30) | (tap << 27) | (lane << 24) | (coef[tap][lane] & 0xFFFFFF))
    write_hex(folder, f"{prefix}_lms.hex", lms, 8)


def ffe_round(lanes, seed, symbols, adapt_enable):
    """Four pairs in turn, errors from the decoder, coefficients near the setup values."""
    generator = random.Random(seed)
    receiver = model.Receiver(lanes)
    for address, data in setup_writes(lanes, 0xF, adapt_enable)[:-1]:
        receiver.write(address, data)

    for pair in range(PAIRS):
        for tap in range(TAPS):
            for lane in range(lanes):
                receiver.ffe.coef[pair][tap][lane] += generator.randint(-(1 << 14), 1 << 14)
    initial = [[list(row) for row in receiver.ffe.coef[pair]] for pair in range(PAIRS)]
    receiver.write(model.PAIR_EN, 0xF)

    bits = [payload(generator, symbols) for _ in range(PAIRS)]
    samples = [channel(generator, transmit(bits[pair])) for pair in range(PAIRS)]
    slots = []
    for n in range(symbols):
        for pair in range(PAIRS):
            taps, _ = receiver.ffe.lms_taps(receiver.ffe.slot_count[pair])
            receiver.run_slot(pair, samples[pair][2 * n], samples[pair][2 * n + 1])
            entry = receiver.trace[-1]
            slots.append((pair, entry["even"], entry["odd"], entry["y"], entry["step"].error, taps,
                          [list(row) for row in receiver.ffe.coef[pair]]))
    return initial, slots, receiver.ffe.coef


def ffe_one(lanes, seed, symbols, pair, lms_shift):
    """One pair with full-scale samples, errors and coefficients, so every saturation is reached."""
    generator = random.Random(seed)
    ffe = model.Ffe(lanes)
    limit = (1 << 23) - 1
    for tap in range(TAPS):
        for lane in range(lanes):
            near_limit = generator.choice((limit, -limit - 1)) - generator.randint(-1 << 16, 1 << 16)
            ffe.coef[pair][tap][lane] = model.saturate(near_limit, 24)
    initial = [[list(row) for row in ffe.coef[p]] for p in range(PAIRS)]

    errors = []
    slots = []
    for n in range(symbols):
        taps, _ = ffe.lms_taps(ffe.slot_count[pair])
        even = generator.randint(-8192, 8191)
        odd = generator.randint(-8192, 8191)
        y, _ = ffe.slot(pair, even, odd, errors, True, n > 0, lms_shift)
        errors.append(generator.randint(-2048, 2047))
        slots.append((pair, even, odd, y, errors[-1], taps, [list(row) for row in ffe.coef[pair]]))
    return initial, slots, ffe.coef


FFE_README = """FFE vectors
===========

These vectors drive ``ffe`` slot by slot. Each slot gives the pair, its two
new samples and the expected output ``y``, and the error that the decoder
returns for that ``y``, which the bench feeds back for the LMS. Run
``round`` takes the four pairs in turn with coefficients near the setup
values (lane 0 tap 1 at 2^22, small random values elsewhere) and
``ADAPT_EN`` = 0xB, so pair 2 never writes back. Run ``one`` has pair 3
alone, so the LMS samples are read for the slot's own pair, with
full-scale samples, errors and coefficients that saturate ``y`` and the
coefficients. Delay lines start at zero, as after reset.

.. list-table::
   :header-rows: 1

   * - file
     - one line
   * - ``meta.hex``
     - line 0 ``LANES``, 1 to 3 slots, ``LMS_SHIFT`` and ``ADAPT_EN`` of
       ``round``, 4 to 6 the same for ``one``, 7 lines in a coefficient file
   * - ``RUN_slots.hex``
     - one slot: bits 61:60 pair, 59:44 even sample, 43:28 odd sample
       (sign-extended), 27:12 expected ``y``, 11:0 the step's error
   * - ``RUN_coef_init.hex``, ``RUN_coef_final.hex``
     - bits 31:30 pair, 29:27 tap, 26:24 lane, 23:0 coefficient, for every
       pair, tap and lane, before the first and after the last slot
   * - ``RUN_lms.hex``
     - after each slot, the two taps that its LMS step addresses, in the
       same format, ``LANES`` lines a tap (unchanged when the write-back is
       skipped)

"""


def write_unit_ffe(root, lanes):
    folder = os.path.join(root, "unit_ffe")
    os.makedirs(folder, exist_ok=True)
    round_adapt = 0xB
    one_shift = 8
    round_initial, round_slots, round_final = ffe_round(lanes, 301, 40, round_adapt)
    one_initial, one_slots, one_final = ffe_one(lanes, 302, 48, 3, one_shift)

    ffe_files(folder, "round", lanes, round_initial, round_slots)
    write_hex(folder, "round_coef_final.hex", coef_lines(round_final, lanes), 8)
    ffe_files(folder, "one", lanes, one_initial, one_slots)
    write_hex(folder, "one_coef_final.hex", coef_lines(one_final, lanes), 8)
    write_hex(folder, "meta.hex", [lanes, len(round_slots), SETUP_LMS_SHIFT, round_adapt,
                                   len(one_slots), one_shift, 0x8, PAIRS * TAPS * lanes], 8)
    write_text(folder, "README.rst", FFE_README + regenerate_note())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int)
    parser.add_argument("--out", default=os.path.join(model.REPOSITORY, "tests", "cases"))
    parser.add_argument("--units-only", action="store_true")
    arguments = parser.parse_args()

    lanes = model.read_lanes(arguments.lanes)
    os.makedirs(arguments.out, exist_ok=True)
    write_unit_tcm(arguments.out, lanes)
    write_unit_ffe(arguments.out, lanes)
    if arguments.units_only:
        return

    for name, seed, symbols, pair_enable, sigma in CASES:
        counts = write_case(arguments.out, lanes, name, seed, symbols, pair_enable, sigma)
        print(f"{name}: bytes per pair {counts}")


if __name__ == "__main__":
    main()
