#!/usr/bin/env python3
# Test case generator for bmt

import argparse
import cmath
import math
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bmt_model as model

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
REFERENCE_SCALE = 8192
QPSK_LEVEL = 5793
GUARD = 16
LEAD_IN = 200
TAIL = 64
APPLY_CLEARANCE = 600
THRESHOLD_RATIO = 0.75

# Channel ranges by payload: SNR in dB and the largest ISI side tap
CHANNEL_RANGES = {0: (28.0, 35.0, 0.03), 1: (32.0, 35.0, 0.02), 2: (34.0, 35.0, 0.015)}

CONSTELLATIONS = {
    0: [-1, 1],
    1: [-3, -1, 1, 3],
    2: [-7, -5, -3, -1, 1, 3, 5, 7],
}


def entry_plan(n_taps):
    """P, L, modulation and EVM limit in percent of each entry."""
    return [
        (60, 16, 0, 17.5),
        (40, 24, 1, 12.5),
        (60, n_taps, 2, 10.0),
        (32, 20, 0, 17.5),
        (48, min(28, n_taps), 1, 12.5),
        (60, 24, 2, 10.0),
        (n_taps, n_taps, 1, 12.5),
        (24, 16, 0, 17.5),
    ]


# Sync word and preamble

def lag_sum(symbols, lag, limit=None):
    end = len(symbols) if limit is None else limit
    return sum(symbols[k] * symbols[k - lag].conjugate() for k in range(lag, end))


def sidelobe(symbols, sync_length):
    worst = 0
    for shift in range(1, sync_length):
        early = lag_sum(symbols, shift, sync_length)
        late = sum(symbols[k].conjugate() * symbols[k + shift] for k in range(sync_length) if k + shift < len(symbols))
        worst = max(worst, abs(early), abs(late))
    return worst


def make_preamble(number, length, sync_length):
    """Search a sync word with low sidelobes, then a preamble tail with low lag sums."""
    rng = random.Random(7000 + number)

    def draw(count):
        return [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(count)]

    best = None
    for _ in range(300):
        sync = draw(sync_length)
        score = sidelobe(sync, sync_length)
        if best is None or score < best[0]:
            best = (score, sync)
    sync = best[1]

    # Keep the lag-1 and lag-2 sums small, because ISI biases the frequency pass by them.
    best = None
    for _ in range(300 if length > sync_length else 1):
        symbols = sync + draw(length - sync_length)
        lags = max(abs(lag_sum(symbols, 1)), abs(lag_sum(symbols, 2)))
        score = (max(sidelobe(symbols, sync_length), lags), lags)
        if best is None or score < best[0]:
            best = (score, symbols)
    (score, lags), symbols = best
    return [(int(s.real) * QPSK_LEVEL, int(s.imag) * QPSK_LEVEL) for s in symbols], score, lags


def build_reference(n_taps):
    words = []
    entries = []
    for number, (length, sync_length, modulation, limit) in enumerate(entry_plan(n_taps)):
        preamble, score, lags = make_preamble(number, length, sync_length)
        evm_limit = round(limit * REFERENCE_SCALE / 100)
        words += model.entry_words(preamble, sync_length, modulation, evm_limit)
        threshold = round(THRESHOLD_RATIO * 2 * sync_length * 256)
        entries.append({
            "preamble": preamble,
            "length": length,
            "sync_length": sync_length,
            "modulation": modulation,
            "threshold": threshold,
            "evm_limit": evm_limit,
            "sidelobe": score,
            "lags": lags,
        })
    return words, entries


# Signal

def payload_symbol(rng, modulation):
    _, unit, _ = model.MODULATIONS[modulation]
    levels = CONSTELLATIONS[modulation]
    return complex(rng.choice(levels) * unit, rng.choice(levels) * unit)


def burst_waveform(rng, entry, payload, channel):
    symbols = [complex(i, q) for i, q in entry["preamble"]]
    symbols += [payload_symbol(rng, payload) for _ in range(model.BURST_SYMBOLS - len(symbols))]

    # Apply symbol-spaced ISI
    early, late = channel["isi"]
    padded = [0j] + symbols + [0j]
    channel_out = [padded[k + 1] + early * padded[k] + late * padded[k + 2] for k in range(model.BURST_SYMBOLS)]
    channel_out.append(0j)

    # Interpolate between symbols
    samples = []
    for k in range(model.BURST_SYMBOLS):
        samples.append(channel_out[k])
        samples.append((channel_out[k] + channel_out[k + 1]) / 2)

    # Apply gain, phase and frequency offset
    gain = channel["rms"] / REFERENCE_SCALE
    return [gain * s * cmath.exp(1j * (channel["phase"] + channel["omega"] * n / 2)) for n, s in enumerate(samples)]


class Stream:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.configs = []
        self.bursts = []
        self.clipped = 0

    def quantize(self, value, sigma):
        words = []
        for part in (value.real + self.rng.gauss(0, sigma), value.imag + self.rng.gauss(0, sigma)):
            level = round(part)
            if not -32768 <= level <= 32767:
                self.clipped += 1
                level = max(-32768, min(32767, level))
            words.append(level)
        return model.join_word(*words)

    def noise(self, count, sigma):
        for _ in range(count):
            self.lines.append((1, self.quantize(0j, sigma)))

    def config(self, entry, threshold, back=0):
        self.configs.append((len(self.lines) - back, entry, threshold))

    def burst(self, entry_number, entry, payload, channel):
        sigma = noise_sigma(channel)
        first = len(self.lines)
        for value in burst_waveform(self.rng, entry, payload, channel):
            self.lines.append((1, self.quantize(value, sigma)))
        self.bursts.append({
            "first": first,
            "peak": first + 2 * (entry["sync_length"] - 1),
            "entry": entry_number,
            "payload": payload,
            "channel": channel,
            "sigma": sigma,
        })
        return sigma


def noise_sigma(channel):
    return channel["rms"] / math.sqrt(2 * 10 ** (channel["snr"] / 10))


def random_channel(rng, payload, **fixed):
    snr_low, snr_high, isi_limit = CHANNEL_RANGES[payload]
    channel = {
        "rms": rng.uniform(3000, 12000),
        "snr": rng.uniform(snr_low, snr_high),
        "omega": rng.uniform(-0.02, 0.02),
        "phase": rng.uniform(0, 2 * math.pi),
        "isi": (cmath.rect(rng.uniform(0, isi_limit), rng.uniform(0, 2 * math.pi)),
                cmath.rect(rng.uniform(0, isi_limit), rng.uniform(0, 2 * math.pi))),
    }
    channel.update(fixed)
    return channel


# Cases

def case_workload(stream, entries):
    entry_number = 5
    entry = entries[entry_number]
    stream.config(entry_number, entry["threshold"])
    payloads = [2, 2, 2, 1, 2, 2, 2, 0, 2, 2]
    overrides = {2: {"rms": 12000.0}, 8: {"rms": 3000.0}}
    sigma = None
    for index, payload in enumerate(payloads):
        # Draw every channel from the 64QAM ranges, so that only the payload differs
        channel = random_channel(stream.rng, 2, **overrides.get(index, {}))
        if sigma is None:
            sigma = noise_sigma(channel)
            stream.noise(LEAD_IN, sigma)
        else:
            stream.noise(GUARD, sigma)
        sigma = stream.burst(entry_number, entry, payload, channel)
    stream.noise(TAIL, sigma)


def case_reconfig(stream, entries):
    # Entry, channel settings and the next configuration
    plan = [
        (0, {"rms": 12000.0, "snr": 32.0}, ("inside", 4)),
        (4, {"rms": 3000.0, "snr": 30.0}, ("after", 1)),
        (1, {"rms": 12000.0, "snr": 32.0}, ("inside", 7)),
        (7, {"rms": 3000.0, "snr": 30.0}, ("after", 3)),
        (3, {}, None),
    ]
    stream.config(plan[0][0], entries[plan[0][0]]["threshold"])
    sigma = None
    for entry_number, fixed, following in plan:
        entry = entries[entry_number]
        channel = random_channel(stream.rng, entry["modulation"], **fixed)
        if sigma is None:
            sigma = noise_sigma(channel)
            stream.noise(LEAD_IN, sigma)
        else:
            stream.noise(GUARD, sigma)
        sigma = stream.burst(entry_number, entry, entry["modulation"], channel)
        if following is None:
            continue
        where, next_entry = following

        # Start an inside configuration during the burst, so that smp takes it at the window close
        # with the full-power tail still in the delay line.
        if where == "inside":
            stream.config(next_entry, entries[next_entry]["threshold"], back=200)
            stream.noise(APPLY_CLEARANCE + 40, sigma)
        else:
            stream.noise(GUARD, sigma)
            stream.config(next_entry, entries[next_entry]["threshold"])
            stream.noise(APPLY_CLEARANCE + 40, sigma)
    stream.noise(TAIL, sigma)


def case_full_length(stream, entries, n_taps):
    sigma = None
    plan = [(2, 2), (2, 2), (6, 1), (6, 1)]
    for index, (entry_number, payload) in enumerate(plan):
        entry = entries[entry_number]
        assert entry["sync_length"] == n_taps
        channel = random_channel(stream.rng, payload)
        if index == 0:
            stream.config(entry_number, entry["threshold"])
            sigma = noise_sigma(channel)
            stream.noise(LEAD_IN, sigma)
        elif entry_number != plan[index - 1][0]:
            stream.noise(GUARD, sigma)
            stream.config(entry_number, entry["threshold"])
            stream.noise(APPLY_CLEARANCE + 40, sigma)
        else:
            stream.noise(GUARD, sigma)
        sigma = stream.burst(entry_number, entry, payload, channel)
    stream.noise(TAIL, sigma)


def case_short(stream, entries):
    entry_number = 0
    entry = entries[entry_number]
    stream.config(entry_number, entry["threshold"])
    sigma = None
    for index in range(3):
        channel = random_channel(stream.rng, 0)

        # Send the last burst weak, so that the normalizing shift of the
        # frequency estimate stays small and is checked as well
        if index == 2:
            channel["rms"] = 450.0
        if sigma is None:
            sigma = noise_sigma(channel)
            stream.noise(LEAD_IN, sigma)
        else:
            stream.noise(GUARD, sigma)
        sigma = stream.burst(entry_number, entry, 0, channel)
    stream.noise(TAIL, sigma)


CASES = {
    "workload": (101, case_workload),
    "reconfig": (102, case_reconfig),
    "full_length": (103, case_full_length),
    "short": (104, case_short),
}


# Checks

def check_triggers(name, stream, result):
    problems = []
    strobes = result["strobes"]
    expected = [(burst["peak"], burst["entry"]) for burst in stream.bursts]
    found = [(strobe.sample_line, strobe.entry) for strobe in strobes]
    if found != expected:
        missing = [item for item in expected if item not in found]
        extra = [item for item in found if item not in expected]
        problems.append(f"{name}: triggers differ from the sync words, missed {missing}, false {extra}")
    for strobe in strobes:
        if strobe.overrun or strobe.lost:
            problems.append(f"{name}: trigger at line {strobe.sample_line} has overrun {strobe.overrun} lost {strobe.lost}")
    return problems


def ratio_margins(stream, result):
    peaks = {burst["peak"] for burst in stream.bursts}
    peak_ratios = []
    other = 0.0
    for sample, ratio in result["ratios"]:
        if sample in peaks:
            peak_ratios.append(ratio)
        else:
            other = max(other, ratio)
    return min(peak_ratios) if peak_ratios else 0.0, other


def write_case(folder, stream, reference, result):
    os.makedirs(folder, exist_ok=True)
    files = model.expected_files(result)
    samples = [(valid << 32) | word for valid, word in stream.lines]
    configs = [(line << 32) | (entry << 16) | threshold for line, entry, threshold in stream.configs]
    counts = [len(samples), len(configs), len(files["triggers"]), len(files["records"]), len(files["symbols"]), len(reference)]
    model.write_hex(os.path.join(folder, "counts.hex"), counts, 8)
    model.write_hex(os.path.join(folder, "reference.hex"), reference, 8)
    model.write_hex(os.path.join(folder, "samples.hex"), samples, 9)
    model.write_hex(os.path.join(folder, "configs.hex"), configs, 16)
    model.write_hex(os.path.join(folder, "triggers.hex"), files["triggers"], 16)
    model.write_hex(os.path.join(folder, "bursts.hex"), files["bursts"], 16)
    model.write_hex(os.path.join(folder, "records.hex"), files["records"], 16)
    model.write_hex(os.path.join(folder, "symbols.hex"), files["symbols"], 8)


def write_bad_case(folder, source):
    """Copy a case and break two expected values, for the self-check's negative run."""
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(source):
        with open(os.path.join(source, name)) as handle:
            lines = handle.read().splitlines()
        if name == "records.hex":
            lines[1] = f"{int(lines[1], 16) + (1 << 24):016x}"
        if name == "triggers.hex":
            lines[2] = f"{int(lines[2], 16) + (2 << 32):016x}"
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the bmt test cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "bmt_pkg.sv"))
    parser.add_argument("--only", nargs="*", help="case names to generate")
    arguments = parser.parse_args()

    n_taps = model.read_n_taps(arguments.package)
    print(f"gen_cases: N_TAPS={n_taps}")
    reference, entries = build_reference(n_taps)
    for number, entry in enumerate(entries):
        print(f"  entry {number}: P={entry['length']:2d} L={entry['sync_length']:2d} "
              f"{model.MODULATIONS[entry['modulation']][0]:5s} thr={entry['threshold']:5d} "
              f"limit={100 * entry['evm_limit'] / REFERENCE_SCALE:5.2f}% sidelobe={entry['sidelobe']:.2f} lag={entry['lags']:.2f}")

    problems = []
    names = arguments.only or list(CASES)
    for name in names:
        seed, builder = CASES[name]
        stream = Stream(seed)
        if builder is case_full_length:
            builder(stream, entries, n_taps)
        else:
            builder(stream, entries)
        print(f"case {name}: {len(stream.lines)} samples, {len(stream.bursts)} bursts, {len(stream.configs)} configurations")
        if stream.clipped:
            problems.append(f"{name}: {stream.clipped} clipped components")

        # Run the model and check every trigger
        result = model.run_case(stream.lines, stream.configs, reference, n_taps)
        problems += check_triggers(name, stream, result)
        for delay in (40, 300):
            shifted = model.run_case(stream.lines, stream.configs, reference, n_taps, apply_delay=delay)
            if model.expected_files(shifted) != model.expected_files(result):
                problems.append(f"{name}: results depend on the apply cycle (delay {delay})")

        # Report bursts
        peak_min, other_max = ratio_margins(stream, result)
        print(f"  normalized correlation: lowest peak {peak_min:.3f}, highest elsewhere {other_max:.3f}")
        passes = 0
        for burst, strobe, word, details in zip(stream.bursts, result["strobes"], result["records"], result["details"]):
            status, verdict, evm, frequency = model.describe_record(word)
            passes += verdict
            channel = burst["channel"]
            true_frequency = channel["omega"] * 65536 / (2 * math.pi)
            print(f"  line {strobe.sample_line:6d} entry {burst['entry']} payload "
                  f"{model.MODULATIONS[burst['payload']][0]:5s} rms {channel['rms']:7.0f} snr {channel['snr']:4.1f} dB "
                  f"isi {abs(channel['isi'][0]):.3f}/{abs(channel['isi'][1]):.3f} "
                  f"delta {frequency:5d} ({true_frequency:7.1f}) evm {100 * evm / REFERENCE_SCALE:6.2f}% "
                  f"{'pass' if verdict else 'fail'}")
        print(f"  {len(result['strobes'])} triggers, {len(result['records'])} records, {passes} pass, "
              f"{len(result['records']) - passes} fail")

        # Check the special behaviour of each case
        if name == "workload":
            if passes == len(result["records"]) or passes < 0.6 * len(result["records"]):
                problems.append(f"workload: {passes} of {len(result['records'])} pass, expected most but not all")
            gaps = [b["first"] - (a["first"] + model.BURST_SAMPLES) for a, b in zip(stream.bursts, stream.bursts[1:])]
            print(f"  workload: {len(stream.bursts)} bursts, largest guard {max(gaps)} samples, "
                  f"trigger register set 9 cycles after the peak sample (acq_trigger first high at edge t+10)")
        if name == "reconfig":
            for rule in ("stale", "no_clear"):
                mutant = model.run_case(stream.lines, stream.configs, reference, n_taps, energy_rule=rule)
                lines = [strobe.sample_line for strobe in mutant["strobes"]]
                same = lines == [strobe.sample_line for strobe in result["strobes"]]
                print(f"  energy rule '{rule}': triggers at {lines[:8]}{' ...' if len(lines) > 8 else ''} "
                      f"({'same, case not sensitive' if same else 'differ'})")
                if same:
                    problems.append(f"reconfig: the energy rule '{rule}' gives the same triggers")

        write_case(os.path.join(arguments.out, name), stream, reference, result)
        if name == "short":
            write_bad_case(os.path.join(arguments.out, "selfcheck_bad"), os.path.join(arguments.out, name))

    for problem in problems:
        print(f"ERROR {problem}")
    print("gen_cases: " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
