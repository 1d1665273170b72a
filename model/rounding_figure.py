#!/usr/bin/env python3
# Rounding of z_k for weak bursts

import argparse
import contextlib
import math
import os
import random
import statistics
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bmt_model as model
import estimate_figure as figure
import gen_cases

ENTRY = 5
UNITS_PER_CYCLE = 65536
RATIO_LIMIT = figure.RATIO_LIMIT
STANDARD_ERRORS = 2.0
PHASE_ESTIMATE = model.phase_estimate

# Chains: name, rounding of z_k, other floors rounded to nearest
WEAK_CHAINS = [
    ("floor (release 1.1)", "floor", ()),
    ("floor, others rounded", "floor", ("vectoring", "rotation", "gain")),
    ("new", "new", ()),
    ("new, vectoring rounded", "new", ("vectoring",)),
    ("new, rotation rounded", "new", ("rotation",)),
    ("new, gain rounded", "new", ("gain",)),
]
REFERENCE_CHAINS = WEAK_CHAINS[:1] + WEAK_CHAINS[2:3]


# Rounding variants of the other floors

def shift_rounded(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def vector_rounded(x, y):
    shift = 0
    while not (model.fits(shift_rounded(x, shift), 20) and model.fits(shift_rounded(y, shift), 20)):
        shift += 1
    x = shift_rounded(x, shift)
    y = shift_rounded(y, shift)

    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 32768

    for i in range(16):
        if y >= 0:
            x, y = x + shift_rounded(y, i), y - shift_rounded(x, i)
            angle += model.ATAN[i]
        else:
            x, y = x - shift_rounded(y, i), y + shift_rounded(x, i)
            angle -= model.ATAN[i]
    return angle & 0xFFFF, x, shift


def rotate_rounded(x, y, phase):
    phase &= 0xFFFF
    quadrant = ((phase + 8192) >> 14) & 3
    residual = model.signed(phase - 16384 * quadrant, 16)

    for _ in range(quadrant):
        x, y = -y, x

    for i in range(16):
        if residual >= 0:
            x, y = x - shift_rounded(y, i), y + shift_rounded(x, i)
            residual -= model.ATAN[i]
        else:
            x, y = x + shift_rounded(y, i), y - shift_rounded(x, i)
            residual += model.ATAN[i]
    return x, y


def residual_gain_rounded(energy, magnitude, shift):
    if magnitude == 0:
        return 131071
    scaled = shift_rounded(energy * 26981, shift + 16)
    return min(131071, (scaled + magnitude // 2) // magnitude)


@contextlib.contextmanager
def swapped(**functions):
    saved = {name: getattr(model, name) for name in functions}
    for name, function in functions.items():
        setattr(model, name, function)
    try:
        yield
    finally:
        for name, function in saved.items():
            setattr(model, name, function)


def phase_estimate_rotation_rounded(derotated, frequency, preamble):
    # Round the rotation CORDIC of the phase pass alone, not that of the rotated symbols
    with swapped(rotate=rotate_rounded):
        return PHASE_ESTIMATE(derotated, frequency, preamble)


def run_chain(memory, entry, rounding, others):
    functions = {}
    if "vectoring" in others:
        functions["vector"] = vector_rounded
    if "rotation" in others:
        functions["phase_estimate"] = phase_estimate_rotation_rounded
    if "gain" in others:
        functions["residual_gain"] = residual_gain_rounded
    with swapped(**functions):
        details, _ = model.estimate(memory, 0, entry, rounding=rounding)
    return details


def unquantized_slope(memory, entry):
    derotated = []
    for k in range(entry.preamble_length):
        y_i, y_q = model.split_word(memory[2 * k])
        p_i, p_q = entry.preamble[k]
        derotated.append(((y_i * p_i + y_q * p_q) / 32768, (y_q * p_i - y_i * p_q) / 32768))
    return figure.slope(derotated)


# Figure of one level

def run_level(name, rms_level, chains, new_rounding, arguments, entry, plan):
    rng = random.Random(arguments.seed)
    limit = 1 / (2 * entry.sync_length)
    names = [chain[0] for chain in chains]
    errors = {chain: [] for chain in names + ["least-squares slope"]}
    evms = {chain: [] for chain in names}
    passes = {chain: 0 for chain in names}
    largest_shifts = (0, 0, 0)
    level = "on-time RMS 3,000 to 12,000" if rms_level is None else f"on-time RMS {rms_level:.0f}"
    print(f"level {name}: {level}, {arguments.bursts} bursts")

    for burst in range(arguments.bursts):
        # Draw one burst with the generator's 64QAM channel
        cycles = rng.uniform(-limit, limit)
        fixed = {"omega": 2 * math.pi * cycles, "snr": arguments.snr}
        if rms_level is not None:
            fixed["rms"] = rms_level
        channel = gen_cases.random_channel(rng, entry.modulation, **fixed)
        stream = gen_cases.Stream(rng.getrandbits(32))
        stream.burst(ENTRY, plan, entry.modulation, channel)
        memory = [word for _, word in stream.lines]
        true_units = cycles * UNITS_PER_CYCLE

        # Run each chain and the slope of the unquantized z_k
        errors["least-squares slope"].append(unquantized_slope(memory, entry) - true_units)
        for chain, rounding, others in chains:
            details = run_chain(memory, entry, new_rounding if rounding == "new" else rounding, others)
            errors[chain].append(model.signed(details["frequency"], 16) - true_units)
            evms[chain].append(100 * details["evm"] / gen_cases.REFERENCE_SCALE)
            passes[chain] += details["verdict"]
            largest_shifts = tuple(max(a, b) for a, b in zip(largest_shifts, details["shifts"]))

        if (burst + 1) % 50 == 0:
            print(f"  {burst + 1} bursts: RMS error so far "
                  + ", ".join(f"{chain} {figure.rms(errors[chain]):.2f}" for chain in errors))

    # Print the table
    slope_error = figure.rms(errors["least-squares slope"])
    print()
    print(f"{'z_k rounding':24s} {'RMS error':>9s} {'/ slope':>7s} {'mean':>6s} {'RMS EVM':>8s} "
          f"{'median EVM':>11s} {'worst EVM':>10s} {'verdicts passed':>16s}")
    for chain in names:
        error = figure.rms(errors[chain])
        print(f"{chain:24s} {error:9.2f} {error / slope_error:7.3f} {statistics.fmean(errors[chain]):+6.2f} "
              f"{figure.rms(evms[chain]):7.2f}% {statistics.median(evms[chain]):10.2f}% {max(evms[chain]):9.2f}% "
              f"{passes[chain]:9d} of {arguments.bursts}")
    print(f"{'least-squares slope':24s} {slope_error:9.2f} {1:7.3f} "
          f"{statistics.fmean(errors['least-squares slope']):+6.2f}")
    print(f"largest normalizing shifts (coarse, fine, residual): {largest_shifts}")
    print()
    return errors


def check_weak_burst(new_rounding, n_taps):
    """Run the frequency_offset case with both roundings and return the weak burst's verdict."""
    reference, entries = gen_cases.build_reference(n_taps)
    seed, builder = gen_cases.CASES["frequency_offset"]
    stream = gen_cases.Stream(seed)
    builder(stream, entries, n_taps)
    verdicts = {}
    for rounding in ("floor", new_rounding):
        result = model.run_case(stream.lines, stream.configs, reference, n_taps, rounding=rounding)
        for burst, details in zip(stream.bursts, result["details"]):
            if burst["channel"]["rms"] != gen_cases.WEAK_RMS:
                continue
            true_units = burst["channel"]["omega"] / (2 * math.pi) * UNITS_PER_CYCLE
            delta = model.signed(details["frequency"], 16)
            print(f"frequency_offset weak burst, {rounding:7s}: delta {delta:+5d} ({true_units:+7.1f}), "
                  f"error {delta - true_units:+5.1f}, EVM {100 * details['evm'] / gen_cases.REFERENCE_SCALE:6.2f}% "
                  f"{'pass' if details['verdict'] else 'fail'}")
            verdicts[rounding] = details["verdict"]
    return verdicts[new_rounding]


def main():
    parser = argparse.ArgumentParser(description="Frequency estimate of weak bursts with z_k floored and rounded")
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--snr", type=float, default=30.0, help="SNR in dB")
    parser.add_argument("--seed", type=int, default=60)
    parser.add_argument("--new-rounding", choices=["nearest", "floor"], default="nearest",
                        help="rounding of z_k for the new chain (floor is a bad input the check must fail)")
    parser.add_argument("--package", default=os.path.join(gen_cases.ROOT, "rtl", "bmt_pkg.sv"))
    arguments = parser.parse_args()

    n_taps = model.read_n_taps(arguments.package)
    reference, entries = gen_cases.build_reference(n_taps)
    entry = model.Entry(reference, ENTRY)
    plan = entries[ENTRY]
    print(f"rounding_figure: commit {figure.commit_id()}, seed {arguments.seed}, {arguments.bursts} bursts a level, "
          f"entry {ENTRY} (P={entry.preamble_length}, D={model.fine_lag(entry.preamble_length)}, "
          f"{model.MODULATIONS[entry.modulation][0]}), SNR {arguments.snr} dB, "
          f"offsets uniform in +-1/{2 * entry.sync_length} cycle a symbol, new rounding {arguments.new_rounding}")

    # Measure both levels
    weak = run_level("weak", gen_cases.WEAK_RMS, WEAK_CHAINS, arguments.new_rounding, arguments, entry, plan)
    strong = run_level("reference", None, REFERENCE_CHAINS, arguments.new_rounding, arguments, entry, plan)

    # Check the weak level against the slope
    failures = []
    ratio = figure.rms(weak["new"]) / figure.rms(weak["least-squares slope"])
    print(f"weak level: new RMS error / slope RMS error = {ratio:.3f} (limit {RATIO_LIMIT})")
    if ratio > RATIO_LIMIT:
        failures.append("weak level ratio")

    # Check the reference level against the present floor, burst by burst
    increase = [new ** 2 - old ** 2 for new, old in zip(strong["new"], strong["floor (release 1.1)"])]
    mean_increase = statistics.fmean(increase)
    standard_error = statistics.stdev(increase) / math.sqrt(len(increase))
    print(f"reference level: RMS error {figure.rms(strong['floor (release 1.1)']):.3f} floored, "
          f"{figure.rms(strong['new']):.3f} new; mean square error rises by {mean_increase:+.3f} "
          f"+- {standard_error:.3f} (limit {STANDARD_ERRORS:.0f} standard errors)")
    if mean_increase > STANDARD_ERRORS * standard_error:
        failures.append("reference level increase")

    # Check the weak burst of frequency_offset
    if not check_weak_burst(arguments.new_rounding, n_taps):
        failures.append("frequency_offset weak burst")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"rounding_figure: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
