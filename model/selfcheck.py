#!/usr/bin/env python3
# Self-check of the bmt model

import argparse
import cmath
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bmt_model as model
import gen_cases

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CORDIC_GAIN = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
UNITS_PER_RADIAN = 65536 / (2 * math.pi)

failures = []


def check(condition, message):
    print(f"  {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def angle_error(a, b):
    return (a - b + 32768) % 65536 - 32768


# Fixed-point helpers
def check_helpers():
    print("helpers")
    check(model.sat(70000, 16) == 32767 and model.sat(-70000, 16) == -32768, "sat clamps to 16 bits")
    check(model.signed(0xFFFF, 16) == -1 and model.signed(0x7FFF, 16) == 32767, "signed reads two's complement")
    check(model.split_word(model.join_word(-5, 7)) == (-5, 7), "sample word round trip {Q, I}")
    check((-7) >> 1 == -4, "arithmetic shift rounds toward minus infinity")
    table = [round(math.atan(2.0 ** -i) * UNITS_PER_RADIAN) for i in range(16)]
    check(table == model.ATAN, f"atan table {model.ATAN}")


# Vectoring CORDIC
def check_vectoring():
    print("vectoring CORDIC")
    check(model.vector(0, 0) == (18182, 0, 0), "zero vector gives the sum of the atan table and magnitude 0")
    check(abs(angle_error(model.vector(-(1 << 30), 0)[0], 32768)) <= 2, "negative real axis gives 32768")
    check(abs(model.vector(1 << 19, 1 << 19)[0] - 8192) <= 2, "diagonal gives 8192")
    rng = random.Random(1)
    vectors = [(-(1 << 43), 5), (524287, -524288), (1 << 20, 0), (0, -(1 << 25))]
    vectors += [(rng.randint(-(1 << 40), 1 << 40), rng.randint(-(1 << 40), 1 << 40)) for _ in range(300)]
    vectors += [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(300)]
    worst_large = 0
    worst_small = 0.0
    worst_magnitude = 0.0
    for x, y in vectors:
        if x == 0 and y == 0:
            continue
        angle, magnitude, shift = model.vector(x, y)
        expected = round(math.atan2(y, x) * UNITS_PER_RADIAN) % 65536
        error = abs(angle_error(angle, expected))
        size = math.hypot(x, y)
        reference = CORDIC_GAIN * size / 2 ** shift

        # Small vectors are not scaled up, so each truncated step costs up to one LSB of y.
        if size >= 1 << 18:
            worst_large = max(worst_large, error)
        else:
            worst_small = max(worst_small, error / (3 + 16 * UNITS_PER_RADIAN / reference))
        worst_magnitude = max(worst_magnitude, abs(magnitude - reference) / (16 + 1e-3 * reference))
        smallest = shift == 0 or not (model.fits(x >> (shift - 1), 20) and model.fits(y >> (shift - 1), 20))
        if not (model.fits(x >> shift, 20) and model.fits(y >> shift, 20) and smallest):
            check(False, f"normalizing shift {shift} of ({x}, {y}) is not the smallest")
    check(worst_large <= 3, f"angle of large vectors within 3 units of atan2 (worst {worst_large})")
    check(worst_small <= 1, f"angle of small vectors within 3 + 16 LSB of y (worst {worst_small:.2f} of the bound)")
    check(worst_magnitude <= 1, f"magnitude within 16 + 0.1% of 1.6468 |v| (worst {worst_magnitude:.2f} of the bound)")
    check(model.vector(1 << 20, 0)[2] == 2, "normalizing shift of 2^20 is 2")


# Rotation CORDIC
def check_rotation():
    print("rotation CORDIC")
    x, y = model.rotate(10000, 0, 16384)
    check(abs(x) <= 8 and abs(y - 16468) <= 8, f"quarter turn moves (10000, 0) to ({x}, {y})")
    worst = 0.0
    rng = random.Random(2)
    for _ in range(2000):
        x = rng.randint(-(1 << 17), (1 << 17) - 1)
        y = rng.randint(-(1 << 17), (1 << 17) - 1)
        phase = rng.randint(0, 65535)
        result = complex(*model.rotate(x, y, phase))
        expected = CORDIC_GAIN * complex(x, y) * cmath.exp(1j * phase / UNITS_PER_RADIAN)
        worst = max(worst, abs(result - expected) / (16 + 4e-4 * abs(expected)))
    check(worst <= 1, f"rotation within 16 + 4e-4 |v| of the exact vector over 2000 cases (worst {worst:.2f} of the bound)")
    for phase in (8191, 8192, 24576, 40960, 57344, 65535):
        x, y = model.rotate(20000, 0, phase)
        error = abs(complex(x, y) - CORDIC_GAIN * 20000 * cmath.exp(1j * phase / UNITS_PER_RADIAN))
        check(error < 20, f"quadrant edge {phase}: ({x}, {y})")


# Slicer and root
def check_slicer():
    print("slicer and square root")
    cases = [
        (0, 0, 5793), (-1, 0, -5793), (30000, 0, 5793), (-30000, 0, -5793),
        (0, 1, 2591), (5181, 1, 2591), (5182, 1, 7773), (-5183, 1, -7773), (32767, 1, 7773),
        (0, 2, 1264), (2527, 2, 1264), (2528, 2, 3792), (-20000, 2, -8848), (7584, 2, 8848), (7583, 2, 6320),
    ]
    for value, modulation, expected in cases:
        result = model.slice_component(value, modulation)
        check(result == expected, f"slice {value:6d} as {model.MODULATIONS[modulation][0]:5s} -> {result}")
    check(model.evm_from_sum(452 * 100, 60) == 10, "mean 100 gives EVM 10")
    check(model.evm_from_sum(452 * 100 - 1, 60) == 9, "mean 99 gives EVM 9")
    check(model.evm_from_sum(480 * (65536 ** 2), 32) == 65535, "EVM saturates at 65535")
    check(model.evm_from_sum(480 * (65535 ** 2), 32) == 65535, "EVM of 65535 squared is 65535")


# Energy sum against a direct sum
def check_energy(n_taps):
    print("energy sum")
    reference, _ = gen_cases.build_reference(n_taps)
    path = model.TriggerPath(n_taps, reference)
    rng = random.Random(3)
    reduced = []
    since_clear = 0
    worst = 0
    for step in range(3000):
        if step in (0, 700, 701, 1900):
            entry = rng.randrange(8) if step else 0
            path.apply(entry, 1000)
            since_clear = 0
        value = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        path.step(model.join_word(*value))
        reduced.append((value[0] >> 4) ** 2 + (value[1] >> 4) ** 2)
        since_clear += 1
        length = path.length
        direct = sum(reduced[-1 - 2 * m] for m in range(length) if 2 * m < since_clear)
        worst = max(worst, abs(direct - path.accumulator[path.phase ^ 1]))
    check(worst == 0, "recursive sum equals the direct sum over 3000 samples with four clears")


# Single bursts through the whole model
def single_burst(n_taps, entry_number, payload=None, seed=5, **channel):
    reference, entries = gen_cases.build_reference(n_taps)
    entry = entries[entry_number]
    stream = gen_cases.Stream(seed)
    stream.config(entry_number, entry["threshold"])
    settings = {"rms": 8192.0, "snr": 300.0, "omega": 0.0, "phase": 0.0, "isi": (0j, 0j)}
    settings.update(channel)
    stream.noise(gen_cases.LEAD_IN, 1.0)
    stream.burst(entry_number, entry, entry["modulation"] if payload is None else payload, settings)
    stream.noise(gen_cases.TAIL, 1.0)
    result = model.run_case(stream.lines, stream.configs, reference, n_taps)
    return stream, result, entry


def check_clean_bursts(n_taps):
    print(f"clean bursts (N_TAPS={n_taps})")
    for entry_number in range(8):
        stream, result, entry = single_burst(n_taps, entry_number)
        strobes = result["strobes"]
        peak = stream.bursts[0]["peak"]
        if len(strobes) != 1:
            check(False, f"entry {entry_number}: {len(strobes)} triggers for one burst")
            continue
        strobe = strobes[0]
        details = result["details"][0]
        evm = 100 * details["evm"] / 8192
        check(strobe.sample_line == peak and strobe.start == gen_cases.LEAD_IN and strobe.bank == 0
              and details["frequency"] == 0 and evm < 0.5 and details["verdict"] == 1,
              f"entry {entry_number} L={entry['sync_length']:2d}: trigger at line {strobe.sample_line} "
              f"(sync end {peak}), start {strobe.start}, delta {details['frequency']}, EVM {evm:.3f}%")


def check_frequency(n_taps):
    print("frequency pass")
    for omega in (0.015, -0.02):
        _, result, _ = single_burst(n_taps, 5, omega=omega, phase=1.0)
        delta = model.signed(result["details"][0]["frequency"], 16)
        expected = omega * UNITS_PER_RADIAN
        check(abs(delta - expected) <= 2, f"omega {omega}: delta {delta}, expected {expected:.1f}")

    # Compare the integer pass with a float estimate on a noisy burst
    stream, result, entry = single_burst(n_taps, 2, snr=30.0, omega=0.01, phase=2.0, rms=5000.0)
    first = stream.bursts[0]["first"]
    derotated = []
    for k, (p_i, p_q) in enumerate(entry["preamble"]):
        y_i, y_q = model.split_word(stream.lines[first + 2 * k][1])
        derotated.append(complex(y_i, y_q) * complex(p_i, -p_q))
    lag = sum(derotated[k] * derotated[k - 1].conjugate() for k in range(1, len(derotated)))
    expected = cmath.phase(lag) * UNITS_PER_RADIAN
    delta = model.signed(result["details"][0]["frequency"], 16)
    check(abs(delta - expected) <= 2, f"noisy burst: delta {delta}, float estimate {expected:.1f}")


def check_modulation_mismatch(n_taps):
    print("verdict")
    _, result, entry = single_burst(n_taps, 5, payload=1)
    details = result["details"][0]
    check(details["verdict"] == 0 and details["evm"] > entry["evm_limit"],
          f"16QAM payload under a 64QAM entry fails (EVM {100 * details['evm'] / 8192:.2f}%)")


def check_overrun(n_taps):
    print("capture and overrun")
    reference, entries = gen_cases.build_reference(n_taps)
    entry = entries[0]
    stream = gen_cases.Stream(9)
    stream.config(0, entry["threshold"])
    stream.noise(gen_cases.LEAD_IN, 20.0)
    channel = {"rms": 8192.0, "snr": 40.0, "omega": 0.0, "phase": 0.0, "isi": (0j, 0j)}
    for _ in range(3):
        stream.burst(0, entry, 0, channel)
        stream.noise(gen_cases.GUARD, 20.0)
    stream.noise(gen_cases.TAIL, 20.0)

    # Hold both banks, so the third burst finds no free bank
    result = model.run_case(stream.lines, stream.configs, reference, n_taps, release_delay=10000)
    strobes = result["strobes"]
    check([s.overrun for s in strobes] == [0, 0, 1], f"overrun flags {[s.overrun for s in strobes]}")
    check([s.bank for s in strobes[:2]] == [0, 1], "first two bursts go to banks 0 and 1")
    word = result["records"][2]
    check(word >> 62 == model.STATUS_OVERRUN and word & ((1 << 53) - 1) == 0 and (word >> 58) & 7 == 0,
          f"overrun record {word:016x} has status 2 and zero index and results")
    check(strobes[2].descriptor >> 15 == 1 and strobes[2].index == 0, "overrun strobe sets acq_desc[15] and acq_index 0")
    normal = model.run_case(stream.lines, stream.configs, reference, n_taps)
    check([s.overrun for s in normal["strobes"]] == [0, 0, 0], "with timely releases all three are captured")


def check_cases(folders, n_taps):
    for folder in folders:
        print(f"case {os.path.relpath(folder, ROOT)}")
        try:
            result, mismatches = model.compare_case(folder, n_taps)
        except (OSError, ValueError, AssertionError, SystemExit) as error:
            check(False, f"case could not be read or run: {error}")
            continue
        for mismatch in mismatches:
            print(f"       {mismatch}")
        check(not mismatches, f"{len(result['records'])} records, triggers, bursts and symbols match the model")


def main():
    parser = argparse.ArgumentParser(description="Self-check of the bmt model")
    parser.add_argument("--case", action="append", help="check only this case folder (for example tests/cases/selfcheck_bad)")
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "bmt_pkg.sv"))
    arguments = parser.parse_args()
    n_taps = model.read_n_taps(arguments.package)

    if arguments.case:
        check_cases(arguments.case, n_taps)
    else:
        check_helpers()
        check_vectoring()
        check_rotation()
        check_slicer()
        check_energy(n_taps)
        for taps in sorted({24, n_taps, 48}):
            check_clean_bursts(taps)
        check_frequency(n_taps)
        check_modulation_mismatch(n_taps)
        check_overrun(n_taps)
        cases_folder = os.path.join(ROOT, "tests", "cases")
        folders = sorted(os.path.join(cases_folder, name) for name in os.listdir(cases_folder)
                         if os.path.isdir(os.path.join(cases_folder, name)) and name != "selfcheck_bad")
        check(bool(folders), f"{len(folders)} case folders found")
        check_cases(folders, n_taps)

    print(f"selfcheck: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
