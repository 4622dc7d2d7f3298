import argparse
import filecmp
import os
import random
import subprocess
import sys

import gen_cases
import mahlab_model as model
from mahlab_model import PAIRS


def decode_direct(levels, noise, p1, p2):
    decoder = model.TrellisDecoder()
    snr = model.SnrEstimator()
    decoded = []
    errors = []
    for k, value in enumerate(levels):
        step = decoder.step(0, round(value + noise[k]), p1, p2)
        snr.update(0, step.error, 6)
        errors.append(step.error)
        decoded += step.burst or []
    return decoded, errors, snr.power[0]


def symbols_from_bytes(values):
    bits = []
    for value in values:
        bits += [(value >> i) & 1 for i in range(8)]
    return [sum(bits[5 * k + i] << i for i in range(5)) for k in range(len(bits) // 5)]


# CHECKS
def check_round_trip(lanes):
    generator = random.Random(11)
    bits = gen_cases.payload(generator, 600)
    decoded, errors, power = decode_direct(gen_cases.transmit(bits), [0] * 600, 0, 0)
    assert len(decoded) == 16 * ((600 - 47 + 15) // 16), len(decoded)
    assert decoded == bits[:len(decoded)], "noise-free decode differs from the payload"
    assert not any(errors) and power == 0, "noise-free decode has a nonzero error"


def check_coloured_noise(lanes):
    generator = random.Random(12)
    bits = gen_cases.payload(generator, 2000)
    noise = gen_cases.coloured_noise(generator, 2000, 40.0, 0.5)
    decoded, _, _ = decode_direct(gen_cases.transmit(bits), noise, 32, 0)
    assert decoded == bits[:len(decoded)], "decode with coloured noise differs from the payload"


def check_unity_gain(lanes):
    generator = random.Random(13)
    ffe = model.Ffe(lanes)
    ffe.coef[0][1][0] = 1 << 22
    previous = 0
    for _ in range(200):
        even = generator.choice((-8192, 8191, generator.randint(-8192, 8191)))
        odd = generator.randint(-8192, 8191)
        y, _ = ffe.slot(0, even, odd, [], False, False, 12)
        assert y == previous, f"unity gain gives {y} for sample {previous}"
        previous = even


def check_cases_decode(lanes):
    for name, seed, symbols, pair_enable, sigma in gen_cases.CASES:
        if sigma > gen_cases.NOISE_SIGMA or name in gen_cases.LOST_WORDS:
            continue
        bits, _, _, receiver = gen_cases.build_case(lanes, seed, symbols, pair_enable, sigma)
        for pair in range(PAIRS):
            received = symbols_from_bytes(receiver.formatter.bytes[pair])
            if not (pair_enable >> pair) & 1:
                assert not received, f"{name}: disabled pair {pair} has bytes"
                continue

            # The first step decodes the empty delay line, so the payload follows one symbol late.
            assert received[1:] == bits[pair][:len(received) - 1], f"{name}: pair {pair} decodes wrongly"


def check_lms_converges(lanes):
    generator = random.Random(14)
    bits = gen_cases.payload(generator, 8000)
    pulse = {-2: -0.01, -1: 0.45, 0: 1.0, 1: 0.45, 2: 0.02, 3: 0.01}
    samples = gen_cases.channel(generator, gen_cases.transmit(bits), 10.0, pulse)

    receiver = model.Receiver(lanes)
    for address, data in gen_cases.setup_writes(lanes, 0x1, 0x1):
        receiver.write(address, data)
    for n in range(8000):
        receiver.run_slot(0, samples[2 * n], samples[2 * n + 1])

    errors = receiver.errors[0]
    early = sum(e * e for e in errors[1:501]) / 500
    late = sum(e * e for e in errors[-500:]) / 500
    assert late < 0.25 * early, f"LMS error power {early:.0f} to {late:.0f}"


def check_realignment(lanes):
    generator = random.Random(15)
    levels = [gen_cases.transmit(gen_cases.payload(generator, 8)) for _ in range(PAIRS)]
    samples = [gen_cases.channel(generator, levels[pair]) for pair in range(PAIRS)]
    beats = gen_cases.stream(samples)

    # Drop pair 1's odd low beat in frame 2, which shifts every later beat of the frame.
    lost = gen_cases.LEAD_BEATS + 2 * 16 + 7
    receiver = model.Receiver(lanes)
    receiver.write(model.PAIR_EN, 0xF)
    slots = []
    for strobe, data in beats[:lost] + beats[lost + 1:]:
        before = len(receiver.trace)
        receiver.beat(strobe, data)
        if len(receiver.trace) > before:
            entry = receiver.trace[-1]
            slots.append((entry["pair"], entry["even"], entry["odd"]))

    assert sum(receiver.slot_control.slips) > 0, "a lost beat counts no slip"
    expected = [(pair, samples[pair][2 * n], samples[pair][2 * n + 1])
                for n in range(3, 8) for pair in range(PAIRS)]
    assert slots[-len(expected):] == expected, "samples are not realigned at the next frame"


def check_cases_current(lanes, scratch):
    fresh = os.path.join(scratch, "cases")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py")
    subprocess.run([sys.executable, script, "--lanes", str(lanes), "--out", fresh],
                   check=True, stdout=subprocess.DEVNULL)

    committed = os.path.join(model.REPOSITORY, "tests", "cases")
    for folder in sorted(os.listdir(fresh)):
        names = sorted(os.listdir(os.path.join(fresh, folder)))
        present = os.path.join(committed, folder)
        assert os.path.isdir(present), f"tests/cases/{folder} is missing"
        assert sorted(os.listdir(present)) == names, f"tests/cases/{folder} has other files"
        match, mismatch, errors = filecmp.cmpfiles(os.path.join(fresh, folder), present, names,
                                                   shallow=False)
        assert not mismatch and not errors, f"tests/cases/{folder} is stale: {mismatch + errors}"


CHECKS = (
    ("round trip without noise", check_round_trip),
    ("decode with coloured noise", check_coloured_noise),
    ("FFE unity gain", check_unity_gain),
    ("cases decode to their payload", check_cases_decode),
    ("LMS reduces the error", check_lms_converges),
    ("frame realignment after a lost beat", check_realignment),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int)
    parser.add_argument("--scratch", default=os.path.join(model.REPOSITORY, "build", "model"))
    arguments = parser.parse_args()
    lanes = model.read_lanes(arguments.lanes)

    failed = 0
    checks = CHECKS + (("committed cases are current",
                        lambda lanes: check_cases_current(lanes, arguments.scratch)),)
    for name, check in checks:
        try:
            check(lanes)
            print(f"PASS {name}")
        except AssertionError as fault:
            print(f"FAIL {name}: {fault}")
            failed += 1

    print(f"model-check: {len(checks) - failed} of {len(checks)} passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
