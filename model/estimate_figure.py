#!/usr/bin/env python3
# Frequency estimate figure

import argparse
import cmath
import math
import os
import random
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bmt_model as model
import gen_cases

UNITS_PER_CYCLE = 65536
RATIO_LIMIT = 1.3


def lag1_estimate(derotated, length, trace=None):
    return model.vector(*model.lag_sum(derotated, length, 1))[0]


def slope(derotated):
    """Least-squares slope of the unwrapped phase of z_k, in angle units a symbol."""
    phases = []
    for z_i, z_q in derotated:
        phase = cmath.phase(complex(z_i, z_q))
        if phases:
            phase += 2 * math.pi * round((phases[-1] - phase) / (2 * math.pi))
        phases.append(phase)
    count = len(phases)
    mean_k = (count - 1) / 2
    mean_phase = sum(phases) / count
    numerator = sum((k - mean_k) * (phase - mean_phase) for k, phase in enumerate(phases))
    denominator = sum((k - mean_k) ** 2 for k in range(count))
    return numerator / denominator * UNITS_PER_CYCLE / (2 * math.pi)


def slope_estimate(derotated, length, trace=None):
    return round(slope(derotated[:length])) & 0xFFFF


def derotate(memory, entry):
    derotated = []
    for k in range(entry.preamble_length):
        y_i, y_q = model.split_word(memory[2 * k])
        p_i, p_q = entry.preamble[k]
        derotated.append((model.sat((y_i * p_i + y_q * p_q) >> 15, 18), model.sat((y_q * p_i - y_i * p_q) >> 15, 18)))
    return derotated


def rms(values):
    return math.sqrt(sum(v * v for v in values) / len(values))


def commit_id():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              cwd=os.path.dirname(os.path.abspath(__file__)), check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser(description="RMS frequency error and EVM of three frequency estimates")
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--snr", type=float, default=30.0, help="SNR in dB")
    parser.add_argument("--seed", type=int, default=60)
    parser.add_argument("--entry", type=int, default=5, help="reference entry of the generator (5 has P = 60)")
    parser.add_argument("--new-as-lag1", action="store_true",
                        help="use the lag-1 estimate in place of the new one (a bad input the check must fail)")
    parser.add_argument("--package", default=os.path.join(gen_cases.ROOT, "rtl", "bmt_pkg.sv"))
    arguments = parser.parse_args()

    n_taps = model.read_n_taps(arguments.package)
    reference, entries = gen_cases.build_reference(n_taps)
    entry = model.Entry(reference, arguments.entry)
    plan = entries[arguments.entry]
    limit = 1 / (2 * entry.sync_length)
    print(f"estimate_figure: commit {commit_id()}, seed {arguments.seed}, {arguments.bursts} bursts, "
          f"entry {arguments.entry} (P={entry.preamble_length}, D={model.fine_lag(entry.preamble_length)}, "
          f"{model.MODULATIONS[entry.modulation][0]}), SNR {arguments.snr} dB, offsets uniform in +-1/{2 * entry.sync_length} cycle a symbol")
    if arguments.new_as_lag1:
        print("estimate_figure: the lag-1 estimate stands in for the new one")

    estimators = {
        "lag-1 (old rule)": lag1_estimate,
        "two-lag (new)": lag1_estimate if arguments.new_as_lag1 else model.frequency_estimate,
        "least-squares slope": slope_estimate,
    }
    errors = {name: [] for name in estimators}
    evms = {name: [] for name in estimators}
    passes = {name: 0 for name in estimators}
    rng = random.Random(arguments.seed)

    for burst in range(arguments.bursts):
        # Draw one burst with the generator's 64QAM channel
        cycles = rng.uniform(-limit, limit)
        channel = gen_cases.random_channel(rng, entry.modulation, omega=2 * math.pi * cycles, snr=arguments.snr)
        stream = gen_cases.Stream(rng.getrandbits(32))
        stream.burst(arguments.entry, plan, entry.modulation, channel)
        memory = [word for _, word in stream.lines]
        true_units = cycles * UNITS_PER_CYCLE
        derotated = derotate(memory, entry)

        # Run the pass chain with each estimate
        for name, estimator in estimators.items():
            if name == "least-squares slope":
                errors[name].append(slope(derotated) - true_units)
            else:
                errors[name].append(model.signed(estimator(derotated, entry.preamble_length, {}), 16) - true_units)
            details, _ = model.estimate(memory, 0, entry, estimator)
            evms[name].append(100 * details["evm"] / gen_cases.REFERENCE_SCALE)
            passes[name] += details["verdict"]

        if (burst + 1) % 50 == 0:
            print(f"  {burst + 1} bursts: RMS error so far "
                  + ", ".join(f"{name} {rms(values):.2f}" for name, values in errors.items()))

    # Print the table
    print()
    print(f"{'estimate':22s} {'RMS error (units)':>18s} {'(rad a symbol)':>15s} {'RMS EVM':>8s} "
          f"{'median EVM':>11s} {'worst EVM':>10s} {'verdicts passed':>16s}")
    for name in estimators:
        error = rms(errors[name])
        print(f"{name:22s} {error:18.2f} {error * 2 * math.pi / UNITS_PER_CYCLE:15.2e} {rms(evms[name]):7.2f}% "
              f"{sorted(evms[name])[len(evms[name]) // 2]:10.2f}% {max(evms[name]):9.2f}% "
              f"{passes[name]:9d} of {arguments.bursts}")

    # Check the new estimate against the slope
    ratio = rms(errors["two-lag (new)"]) / rms(errors["least-squares slope"])
    verdict = "PASS" if ratio <= RATIO_LIMIT else "FAIL"
    print()
    print(f"two-lag RMS error / least-squares RMS error = {ratio:.3f} (limit {RATIO_LIMIT})")
    print(f"estimate_figure: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
