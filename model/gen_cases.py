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
LONG_RUN_REPEATS = 10

# Frequency offset case: tolerances in angle units, offsets in cycles a symbol
OFFSET_THRESHOLD_RATIO = 0.35
OFFSET_TOLERANCE = 8
SHORT_TOLERANCE = 4
WEAK_RMS = 320.0
OFFSET_PLAN = [
    (1 / 60, {}),
    (-1 / 60, {}),
    (1 / 49, {}),
    (-1 / 49, {}),
    (1 / 48, {}),
    (-1 / 48, {}),
    (-1 / 120, {"rms": WEAK_RMS}),
]

# Strong quadrature case: on-time RMS, carrier phase in degrees and offset in rad a symbol
STRONG_RMS = 26000.0
STRONG_PLAN = [(0, 88.0, 0.004), (0, -91.0, -0.006), (2, 93.0, 0.0)]
RESIDUAL_BITS = 20

# Short entries and frequency offsets in rad a symbol
SHORT_PLAN = [(0, 0.0), (1, 0.012), (1, -0.017), (2, 0.012), (2, -0.017)]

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


def short_entry_plan(n_taps):
    """Entries 0 to 2 replaced by preambles of 1, 2 and 3 symbols, each all sync word."""
    return [(1, 1, 0, 17.5), (2, 2, 0, 17.5), (3, 3, 0, 17.5)] + entry_plan(n_taps)[3:]


def build_reference(n_taps, plan=None):
    words = []
    entries = []
    for number, (length, sync_length, modulation, limit) in enumerate(plan or entry_plan(n_taps)):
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


def burst_waveform(rng, entry, payload, channel, turn=False):
    symbols = [complex(i, q) for i, q in entry["preamble"]]
    symbols += [payload_symbol(rng, payload) for _ in range(model.BURST_SYMBOLS - len(symbols))]

    # Send the sync word's last symbol negated next, so that the sample between them is near zero
    if turn:
        symbols[len(entry["preamble"])] = -symbols[len(entry["preamble"]) - 1]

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
        self.reference = None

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

    def burst(self, entry_number, entry, payload, channel, turn=False):
        sigma = noise_sigma(channel)
        first = len(self.lines)
        for value in burst_waveform(self.rng, entry, payload, channel, turn):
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

def case_workload(stream, entries, n_taps, repeats=1):
    entry_number = 5
    entry = entries[entry_number]
    stream.config(entry_number, entry["threshold"])
    payloads = [2, 2, 2, 1, 2, 2, 2, 0, 2, 2] * repeats
    overrides = {2: {"rms": 12000.0}, 8: {"rms": 3000.0}}
    sigma = None
    for index, payload in enumerate(payloads):
        # Draw every channel from the 64QAM ranges, so that only the payload differs
        channel = random_channel(stream.rng, 2, **overrides.get(index % 10, {}))
        if sigma is None:
            sigma = noise_sigma(channel)
            stream.noise(LEAD_IN, sigma)
        else:
            stream.noise(GUARD, sigma)
        sigma = stream.burst(entry_number, entry, payload, channel)
    stream.noise(TAIL, sigma)


def case_reconfig(stream, entries, n_taps):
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


def case_short(stream, entries, n_taps):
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


def case_long_run(stream, entries, n_taps):
    case_workload(stream, entries, n_taps, repeats=LONG_RUN_REPEATS)


def case_frequency_offset(stream, entries, n_taps):
    entry_number = 5
    entry = entries[entry_number]

    # Lower the threshold, because the clean peak falls to 0.40 at the edge of the capture range
    stream.config(entry_number, round(OFFSET_THRESHOLD_RATIO * 2 * entry["sync_length"] * 256))

    sigma = None
    for cycles, fixed in OFFSET_PLAN:
        channel = random_channel(stream.rng, 2, omega=2 * math.pi * cycles, **fixed)
        if sigma is None:
            sigma = noise_sigma(channel)
            stream.noise(LEAD_IN, sigma)
        else:
            stream.noise(GUARD, sigma)
        sigma = stream.burst(entry_number, entry, 2, channel)
    stream.noise(TAIL, sigma)


def case_short_preamble(stream, entries, n_taps):
    stream.reference = build_reference(n_taps, short_entry_plan(n_taps))
    _, short_entries = stream.reference

    # Keep the stream silent outside the bursts, because a sync word of 1 to 3 symbols
    # can't tell noise from a burst.
    previous = None
    for entry_number, omega in SHORT_PLAN:
        entry = short_entries[entry_number]
        if previous is None:
            stream.config(entry_number, entry["threshold"])
            stream.noise(LEAD_IN, 0.0)
        elif entry_number != previous:
            stream.noise(GUARD, 0.0)
            stream.config(entry_number, entry["threshold"])
            stream.noise(APPLY_CLEARANCE + 40, 0.0)
        else:
            stream.noise(GUARD, 0.0)
        channel = random_channel(stream.rng, 0, omega=omega, snr=35.0)
        stream.burst(entry_number, entry, 0, channel, turn=True)
        previous = entry_number
    stream.noise(TAIL, 0.0)


def case_strong_quadrature(stream, entries, n_taps):
    # Send strong bursts at a carrier phase near +-90 degrees, so that the residual sum
    # of the phase pass leaves 20 bits in Q alone.
    sigma = None
    previous = None
    for entry_number, degrees, omega in STRONG_PLAN:
        entry = entries[entry_number]
        channel = random_channel(stream.rng, entry["modulation"], rms=STRONG_RMS, snr=32.0,
                                 phase=math.radians(degrees), omega=omega)
        if previous is None:
            stream.config(entry_number, entry["threshold"])
            sigma = noise_sigma(channel)
            stream.noise(LEAD_IN, sigma)
        elif entry_number != previous:
            stream.noise(GUARD, sigma)
            stream.config(entry_number, entry["threshold"])
            stream.noise(APPLY_CLEARANCE + 40, sigma)
        else:
            stream.noise(GUARD, sigma)
        sigma = stream.burst(entry_number, entry, entry["modulation"], channel)
        previous = entry_number
    stream.noise(TAIL, sigma)


CASES = {
    "workload": (101, case_workload),
    "reconfig": (102, case_reconfig),
    "full_length": (103, case_full_length),
    "short": (104, case_short),
    "frequency_offset": (105, case_frequency_offset),
    "short_preamble": (106, case_short_preamble),
    "long_run": (107, case_long_run),
    "strong_quadrature": (108, case_strong_quadrature),
}

PURPOSES = {
    "frequency_offset": "triggers of entry 5 (P = 60, L = 24) at f = +-1/60, +-1/49 and +-1/48 cycle a symbol, "
                        f"delta within {OFFSET_TOLERANCE} units of the true offset, then a weak burst "
                        f"(RMS {WEAK_RMS:.0f}) whose lag sums and residual sum need no normalizing shift",
    "short_preamble": "preambles of P = 1, 2 and 3 symbols (L = P) in a silent stream: delta 0 for P = 1, "
                      "the lag-1 angle for P = 2, the fine lag D = 2 for P = 3",
    "strong_quadrature": f"bursts of P = 60 at RMS {STRONG_RMS:.0f} near +-90 degrees, whose residual sum "
                         f"leaves {RESIDUAL_BITS} bits in Q while I fits",
    "long_run": f"{10 * LONG_RUN_REPEATS} back-to-back bursts of entry 5 with {GUARD}-sample guards, "
                "every burst captured, banks alternating, for the latency growth check",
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


def check_offsets(stream, result):
    problems = []
    for burst, details in zip(stream.bursts, result["details"]):
        channel = burst["channel"]
        cycles = channel["omega"] / (2 * math.pi)
        delta = model.signed(details["frequency"], 16)
        error = delta - cycles * 65536
        coarse, fine, phase = details["shifts"]
        print(f"  offset {cycles:+.5f} cycle a symbol ({cycles * 65536:+8.1f} units): delta {delta:+5d}, "
              f"error {error:+5.1f}, turns {details['turns']:+d}, shifts coarse {coarse} fine {fine} "
              f"residual {phase}, gain {details['gain']}")
        if abs(error) > OFFSET_TOLERANCE:
            problems.append(f"frequency_offset: delta {delta} is {error:+.1f} units from the offset {cycles:+.5f}, "
                            f"tolerance {OFFSET_TOLERANCE}")
        if channel["rms"] == WEAK_RMS:
            if max(details["shifts"]) > 0 or details["gain"] >= 131071:
                problems.append(f"frequency_offset: weak burst has shifts {details['shifts']} and gain "
                                f"{details['gain']}, expected no shift and an unsaturated gain")
    return problems


def check_short_preambles(stream, result, entries):
    """Compare delta with a floating-point estimate that follows the rule of each P."""
    problems = []
    for burst, details in zip(stream.bursts, result["details"]):
        entry = entries[burst["entry"]]
        length = entry["length"]
        derotated = []
        for k, (p_i, p_q) in enumerate(entry["preamble"]):
            y_i, y_q = model.split_word(stream.lines[burst["first"] + 2 * k][1])
            derotated.append(complex(y_i, y_q) * complex(p_i, -p_q))
        if length == 1:
            expected = 0.0
        elif length == 2:
            expected = cmath.phase(lag_sum(derotated, 1))
        else:
            lag = model.fine_lag(length)
            coarse = cmath.phase(lag_sum(derotated, 1))
            fine = cmath.phase(lag_sum(derotated, lag))
            expected = (fine + 2 * math.pi * round((lag * coarse - fine) / (2 * math.pi))) / lag
        expected *= 65536 / (2 * math.pi)
        delta = model.signed(details["frequency"], 16)
        true_frequency = burst["channel"]["omega"] * 65536 / (2 * math.pi)
        print(f"  P={length}: delta {delta:+5d}, rule of P gives {expected:+8.1f}, true offset {true_frequency:+7.1f}, "
              f"shifts {details['shifts']}")
        if abs(delta - expected) > SHORT_TOLERANCE or (length == 1 and delta != 0):
            problems.append(f"short_preamble: P={length} delta {delta}, the rule of P gives {expected:.1f}")
    return problems


def check_strong_quadrature(stream, result):
    problems = []
    for burst, details in zip(stream.bursts, result["details"]):
        sum_i, sum_q = details["residual_sum"]
        in_phase_fits = model.fits(sum_i, RESIDUAL_BITS)
        quadrature_fits = model.fits(sum_q, RESIDUAL_BITS)
        print(f"  residual sum I {sum_i:+9d} ({'fits' if in_phase_fits else 'wide'}), Q {sum_q:+9d} "
              f"({'fits' if quadrature_fits else 'wide'}) of {RESIDUAL_BITS} bits, shift {details['shifts'][2]}, "
              f"gain {details['gain']}")
        if not in_phase_fits or quadrature_fits:
            problems.append(f"strong_quadrature: burst at line {burst['peak']} has residual sum ({sum_i}, {sum_q}), "
                            f"expected I within {RESIDUAL_BITS} bits and Q beyond")
    return problems


def check_long_run(stream, result):
    problems = []
    banks = [strobe.bank for strobe in result["strobes"]]
    gaps = {b["first"] - (a["first"] + model.BURST_SAMPLES) for a, b in zip(stream.bursts, stream.bursts[1:])}
    print(f"  long_run: {len(stream.bursts)} bursts, guards {sorted(gaps)} samples, banks alternate "
          f"{banks == [n % 2 for n in range(len(banks))]}")
    if len(stream.bursts) < 100 or gaps != {GUARD}:
        problems.append(f"long_run: {len(stream.bursts)} bursts with guards {sorted(gaps)}")
    if banks != [n % 2 for n in range(len(banks))]:
        problems.append("long_run: banks do not alternate")
    return problems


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
        builder(stream, entries, n_taps)
        print(f"case {name}: {len(stream.lines)} samples, {len(stream.bursts)} bursts, {len(stream.configs)} configurations")
        if name in PURPOSES:
            print(f"  checks: {PURPOSES[name]}")
        case_reference = stream.reference[0] if stream.reference else reference
        case_entries = stream.reference[1] if stream.reference else entries
        if stream.reference:
            for number, entry in enumerate(case_entries[:3]):
                print(f"  own entry {number}: P={entry['length']} L={entry['sync_length']} thr={entry['threshold']}")
        if stream.clipped:
            problems.append(f"{name}: {stream.clipped} clipped components")

        # Run the model and check every trigger
        result = model.run_case(stream.lines, stream.configs, case_reference, n_taps)
        problems += check_triggers(name, stream, result)
        for delay in (40, 300):
            shifted = model.run_case(stream.lines, stream.configs, case_reference, n_taps, apply_delay=delay)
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

        if name == "frequency_offset":
            problems += check_offsets(stream, result)
        if name == "short_preamble":
            problems += check_short_preambles(stream, result, case_entries)
        if name == "long_run":
            problems += check_long_run(stream, result)
        if name == "strong_quadrature":
            problems += check_strong_quadrature(stream, result)

        write_case(os.path.join(arguments.out, name), stream, case_reference, result)
        if name == "short":
            write_bad_case(os.path.join(arguments.out, "selfcheck_bad"), os.path.join(arguments.out, name))

    for problem in problems:
        print(f"ERROR {problem}")
    print("gen_cases: " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
