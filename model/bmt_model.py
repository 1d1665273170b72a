#!/usr/bin/env python3
# Burst modulation trigger reference model

import argparse
import math
import os
import re
import sys

BURST_SAMPLES = 1024
BURST_SYMBOLS = 512
MAX_PREAMBLE = 60
ENTRIES = 8
ENTRY_WORDS = 64
REFERENCE_WORDS = ENTRIES * ENTRY_WORDS

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

MODULATIONS = {0: ("QPSK", 5793, 1), 1: ("16QAM", 2591, 2), 2: ("64QAM", 1264, 4)}

# Rounding of the derotated z_k: "floor" (release 1.1) or "nearest" with halves up (release 1.2)
DEROTATION_ROUNDING = "floor"

STATUS_PROCESSED = 0
STATUS_ABORTED = 1
STATUS_OVERRUN = 2


# Fixed-point helpers

def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def split_word(word):
    return signed(word, 16), signed(word >> 16, 16)


def join_word(in_phase, quadrature):
    return ((quadrature & 0xFFFF) << 16) | (in_phase & 0xFFFF)


def read_n_taps(package_path):
    with open(package_path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+N_TAPS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"error: N_TAPS not found in {package_path}")
    return int(match.group(1))


# CORDICs

def vector(x, y):
    shift = 0
    while not (fits(x >> shift, 20) and fits(y >> shift, 20)):
        shift += 1
    x >>= shift
    y >>= shift

    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 32768

    for i in range(16):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += ATAN[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= ATAN[i]
        assert fits(x, 24) and fits(y, 24), "vectoring CORDIC overflow"
    return angle & 0xFFFF, x, shift


def rotate(x, y, phase):
    assert fits(x, 18) and fits(y, 18), "rotation input wider than 18 bits"
    phase &= 0xFFFF
    quadrant = ((phase + 8192) >> 14) & 3
    residual = signed(phase - 16384 * quadrant, 16)

    for _ in range(quadrant):
        x, y = -y, x

    for i in range(16):
        if residual >= 0:
            x, y = x - (y >> i), y + (x >> i)
            residual -= ATAN[i]
        else:
            x, y = x + (y >> i), y - (x >> i)
            residual += ATAN[i]
        assert fits(x, 21) and fits(y, 21), "rotation CORDIC overflow"
    assert fits(x, 20) and fits(y, 20), "rotation output wider than 20 bits"
    return x, y


# Slicer and root

def slice_component(value, modulation):
    _, unit, levels = MODULATIONS[modulation]
    index = max(-levels, min(levels - 1, value // (2 * unit)))
    return (2 * index + 1) * unit


def evm_from_sum(error_sum, preamble_length):
    mean = error_sum // (BURST_SYMBOLS - preamble_length)
    return min(65535, math.isqrt(mean))


# Reference entries

class Entry:
    def __init__(self, words, number):
        base = ENTRY_WORDS * number
        descriptor = words[base + 63]
        self.number = number
        self.preamble_length = descriptor & 0x3F
        self.sync_length = (descriptor >> 8) & 0x3F
        self.modulation = (descriptor >> 14) & 0x3
        self.evm_limit = (descriptor >> 16) & 0xFFFF
        self.preamble = [split_word(words[base + k]) for k in range(MAX_PREAMBLE)]
        self.signs = []
        for k in range(48):
            bits = words[base + 60 + k // 16] >> (2 * (k % 16))
            self.signs.append((bits & 1, (bits >> 1) & 1))


def entry_words(preamble, sync_length, modulation, evm_limit):
    words = [0] * ENTRY_WORDS
    for k, (in_phase, quadrature) in enumerate(preamble):
        words[k] = join_word(in_phase, quadrature)
    for k in range(sync_length):
        in_phase, quadrature = preamble[k]
        bits = (1 if in_phase < 0 else 0) | ((1 if quadrature < 0 else 0) << 1)
        words[60 + k // 16] |= bits << (2 * (k % 16))
    words[63] = (len(preamble) & 0x3F) | ((sync_length & 0x3F) << 8)
    words[63] |= (modulation & 0x3) << 14 | (evm_limit & 0xFFFF) << 16
    return words


# Trigger path and capture

class Bank:
    def __init__(self):
        self.memory = [0] * BURST_SAMPLES
        self.write_address = 0
        self.free = True
        self.complete = False


class Strobe:
    def __init__(self, **fields):
        self.__dict__.update(fields)

    @property
    def index(self):
        return (self.bank << 10) | self.start

    @property
    def descriptor(self):
        lost = min(self.lost, 127)
        return (self.overrun << 15) | (self.entry << 12) | (self.sequence << 7) | lost


class TriggerPath:
    """Sample-by-sample model of the smp side, in accepted samples."""

    def __init__(self, n_taps, reference, release_delay=64, acknowledge_delay=8, energy_rule="spec"):
        self.n_taps = n_taps
        self.reference = reference
        self.release_delay = release_delay
        self.acknowledge_delay = acknowledge_delay
        self.energy_rule = energy_rule

        self.delay = [(0, 0)] * (2 * n_taps + 1)
        self.energy_delay = [0] * (2 * n_taps + 1)
        self.accumulator = [0, 0]
        self.phase = 0
        self.count = 0
        self.refill = 0

        self.length = 0
        self.threshold = 0
        self.entry = 0
        self.weights = []

        self.power_history = [0, 0]
        self.above_history = [False, False]
        self.sample_history = [None, None]

        self.banks = [Bank(), Bank()]
        self.banks[0].free = False
        self.current = 0
        self.stalled = False
        self.written = 0
        self.epoch = 0
        self.window_end = None
        self.window_strobe = None
        self.releases = []
        self.acknowledge_due = None

        self.sequence = 0
        self.lost = 0
        self.accepted = 0
        self.strobes = []
        self.ratios = []

    # Apply configuration
    def apply(self, entry_number, threshold):
        entry = Entry(self.reference, entry_number)
        length = entry.sync_length
        assert 1 <= length <= self.n_taps, f"entry {entry_number}: L={length} outside 1..{self.n_taps}"
        self.length = length
        self.threshold = threshold
        self.entry = entry_number
        self.weights = []
        for position in range(length):
            sign_i, sign_q = entry.signs[length - 1 - position]
            self.weights.append((1 - 2 * sign_i, 1 - 2 * sign_q))

        if self.energy_rule != "no_clear":
            self.accumulator = [0, 0]
            self.phase = 0
            self.count = 0
        self.refill = 0

    def window_open(self):
        return self.window_end is not None

    # Accept one sample
    def step(self, word):
        t = self.accepted
        in_phase, quadrature = split_word(word)
        reduced = (in_phase >> 4, quadrature >> 4)
        energy = reduced[0] ** 2 + reduced[1] ** 2

        # Shift delay line
        self.delay = [reduced] + self.delay[:-1]
        self.energy_delay = [energy] + self.energy_delay[:-1]

        # Update energy sum of this phase
        # Rules other than "spec" are faulty variants that the reconfig case must catch.
        length = self.length
        subtract = self.count >= 2 * length or self.energy_rule != "spec"
        total = self.accumulator[self.phase] + energy
        if length and subtract:
            total -= self.energy_delay[2 * length]
        if self.energy_rule == "spec":
            assert 0 <= total < (1 << 30), "energy sum out of range"
        else:
            total &= (1 << 30) - 1
        self.accumulator[self.phase] = total
        energy_sum = total
        self.phase ^= 1
        self.count += 1
        self.refill += 1

        # Correlate
        corr_i = 0
        corr_q = 0
        for position, (weight_i, weight_q) in enumerate(self.weights):
            delayed_i, delayed_q = self.delay[2 * position]
            corr_i += weight_i * delayed_i + weight_q * delayed_q
            corr_q += weight_i * delayed_q - weight_q * delayed_i
        power = corr_i ** 2 + corr_q ** 2
        above = power * 256 > self.threshold * energy_sum if length else False

        # Write capture bank
        written_at = None
        if not self.stalled:
            bank = self.banks[self.current]
            written_at = (self.current, bank.write_address, self.epoch)
            bank.memory[bank.write_address] = word
            bank.write_address = (bank.write_address + 1) % BURST_SAMPLES
            self.written += 1
        sample_record = (written_at, self.written)

        # Test previous sample for a peak
        self.test_peak(t - 1, power)

        # Complete bank at the burst end
        if self.window_open() and t == self.window_end:
            strobe = self.window_strobe
            if not strobe.overrun:
                bank = self.banks[strobe.bank]
                bank.complete = True
                strobe.memory = list(bank.memory)
                self.releases.append((t + self.release_delay, strobe.bank))
                self.move_to_other_bank()
            self.window_end = None
            self.window_strobe = None

        # Acknowledge descriptor
        if self.acknowledge_due is not None and t >= self.acknowledge_due:
            self.acknowledge_due = None

        # Release banks
        for due, number in list(self.releases):
            if due <= t:
                self.releases.remove((due, number))
                self.banks[number].complete = False
                self.banks[number].free = True
                if self.stalled:
                    self.start_bank(number)

        # Keep history
        self.power_history = [power, self.power_history[0]]
        self.above_history = [above, self.above_history[0]]
        self.sample_history = [(sample_record, energy_sum), self.sample_history[0]]
        self.accepted += 1

    def start_bank(self, number):
        self.current = number
        self.banks[number].free = False
        self.stalled = False
        self.written = 0
        self.epoch += 1

    def move_to_other_bank(self):
        other = 1 - self.current
        if self.banks[other].free:
            self.start_bank(other)
        else:
            self.stalled = True

    def test_peak(self, t, power_next):
        if t < 1 or self.sample_history[0] is None:
            return
        power = self.power_history[0]
        power_before = self.power_history[1]
        (written_at, written), energy_sum = self.sample_history[0]
        length = self.length
        if length == 0:
            return

        qualifiable = self.refill >= 2 * self.n_taps + 2 and not self.window_open()
        if qualifiable and energy_sum > 0:
            self.ratios.append((t, power / (2 * length * energy_sum)))
        peak = self.above_history[0] and power > power_before and power >= power_next
        if not (peak and qualifiable):
            return
        if self.acknowledge_due is not None:
            self.lost += 1
            return

        # Check capture condition
        captured = (
            written_at is not None
            and not self.stalled
            and written_at[0] == self.current
            and written_at[2] == self.epoch
            and written >= 2 * length - 1
        )
        first = t - 2 * (length - 1)
        if captured:
            bank, address, _ = written_at
            start = (address - 2 * (length - 1)) % BURST_SAMPLES
        else:
            bank, start = 0, 0

        strobe = Strobe(
            sample=t,
            first=first,
            last=first + BURST_SAMPLES - 1,
            bank=bank,
            start=start,
            overrun=0 if captured else 1,
            entry=self.entry,
            sequence=self.sequence,
            lost=self.lost,
            memory=None,
        )
        self.strobes.append(strobe)
        self.sequence = (self.sequence + 1) % 32
        self.lost = 0
        self.window_end = strobe.last
        self.window_strobe = strobe
        self.acknowledge_due = t + 1 + self.acknowledge_delay


# Est pipeline

def lag_sum(derotated, length, lag):
    width = 40 if lag == 1 else 39
    sum_i = 0
    sum_q = 0
    for k in range(lag, length):
        z_i, z_q = derotated[k]
        prev_i, prev_q = derotated[k - lag]
        sum_i += z_i * prev_i + z_q * prev_q
        sum_q += z_q * prev_i - z_i * prev_q
        assert fits(sum_i, width) and fits(sum_q, width), f"lag {lag} accumulator overflow"
    return sum_i, sum_q


def fine_lag(length):
    return 2 * length // 3


def frequency_estimate(derotated, length, trace=None):
    trace = {} if trace is None else trace
    if length == 1:
        return 0
    coarse, _, trace["coarse_shift"] = vector(*lag_sum(derotated, length, 1))
    if length == 2:
        return coarse

    # Unwrap the fine angle with the coarse one
    lag = fine_lag(length)
    fine, _, trace["fine_shift"] = vector(*lag_sum(derotated, length, lag))
    coarse = signed(coarse, 16)
    fine = signed(fine, 16)
    product = lag * coarse
    assert fits(product, 22), "coarse product wider than 22 bits"
    turns = (product - fine + 32768) >> 16
    assert -20 <= turns <= 20, "turn index outside +-20"
    numerator = fine + 65536 * turns
    assert fits(numerator, 22), "unwrapped angle wider than 22 bits"

    # Divide by the lag, rounding half away from zero
    quotient = (abs(numerator) + lag // 2) // lag
    trace["turns"] = turns
    return (-quotient if numerator < 0 else quotient) & 0xFFFF


def residual_gain(energy, magnitude, shift):
    if magnitude == 0:
        return 131071
    return min(131071, ((energy * 26981) >> (shift + 16)) // magnitude)


def phase_estimate(derotated, frequency, preamble):
    mean_i = 0
    mean_q = 0
    for k, (z_i, z_q) in enumerate(derotated):
        r_i, r_q = rotate(z_i, z_q, -frequency * k)
        mean_i += r_i
        mean_q += r_q
    assert fits(mean_i, 26) and fits(mean_q, 26), "residual sum overflow"
    phase0, magnitude, shift = vector(mean_i, mean_q)
    energy = sum(p_i * p_i + p_q * p_q for p_i, p_q in preamble)
    return phase0, residual_gain(energy, magnitude, shift), shift, (mean_i, mean_q)


def derotate(y_i, y_q, p_i, p_q, rounding=None):
    rounding = rounding or DEROTATION_ROUNDING
    assert rounding in ("floor", "nearest"), f"unknown rounding {rounding}"
    half = 16384 if rounding == "nearest" else 0
    return sat((y_i * p_i + y_q * p_q + half) >> 15, 18), sat((y_q * p_i - y_i * p_q + half) >> 15, 18)


def estimate(memory, start, entry, estimator=frequency_estimate, rounding=None):
    length = entry.preamble_length
    assert 1 <= length <= MAX_PREAMBLE, f"entry {entry.number}: P={length}"
    symbols = [split_word(memory[(start + 2 * k) % BURST_SAMPLES]) for k in range(BURST_SYMBOLS)]
    preamble = entry.preamble[:length]

    # Frequency pass
    derotated = [derotate(*symbol, *reference, rounding) for symbol, reference in zip(symbols, preamble)]
    trace = {}
    frequency = estimator(derotated, length, trace)

    # Phase pass
    phase0, gain, shift, residual_sum = phase_estimate(derotated, frequency, preamble)

    # Rotated symbols
    rotated = []
    phase = -phase0 & 0xFFFF
    for y_i, y_q in symbols:
        x, y = rotate(y_i, y_q, phase)
        rotated.append((sat((x * gain) >> 13, 16), sat((y * gain) >> 13, 16)))
        phase = (phase - frequency) & 0xFFFF

    def output(taps, k):
        acc_i = 0
        acc_q = 0
        for m in range(3):
            n = k - 1 + m
            if 0 <= n < BURST_SYMBOLS:
                v_i, v_q = rotated[n]
                a_i, a_q = taps[m]
                acc_i += a_i * v_i - a_q * v_q
                acc_q += a_i * v_q + a_q * v_i
        return sat(acc_i >> 14, 16), sat(acc_q >> 14, 16)

    # Training pass
    taps = [(0, 0), (16384, 0), (0, 0)]
    for k in range(1, length - 1):
        o_i, o_q = output(taps, k)
        p_i, p_q = preamble[k]
        e_i = sat(p_i - o_i, 17)
        e_q = sat(p_q - o_q, 17)
        updated = []
        for m in range(3):
            v_i, v_q = rotated[k - 1 + m]
            a_i, a_q = taps[m]
            updated.append((sat(a_i + ((e_i * v_i + e_q * v_q) >> 15), 16),
                            sat(a_q + ((e_q * v_i - e_i * v_q) >> 15), 16)))
        taps = updated

    # Apply pass
    store = []
    error_sum = 0
    for k in range(BURST_SYMBOLS):
        o_i, o_q = output(taps, k)
        store.append(join_word(o_i, o_q))
        if k >= length:
            d_i = slice_component(o_i, entry.modulation)
            d_q = slice_component(o_q, entry.modulation)
            error_sum += (o_i - d_i) ** 2 + (o_q - d_q) ** 2
    assert error_sum < (1 << 48), "error sum overflow"

    # Finish
    evm = evm_from_sum(error_sum, length)
    verdict = 1 if evm <= entry.evm_limit else 0
    details = {
        "frequency": frequency,
        "phase": phase0,
        "gain": gain,
        "taps": taps,
        "evm": evm,
        "verdict": verdict,
        "shifts": (trace.get("coarse_shift"), trace.get("fine_shift"), shift),
        "residual_sum": residual_sum,
        "turns": trace.get("turns"),
    }
    return details, store


def record_word(strobe, details=None, modulation=0, status=None):
    if status is None:
        status = STATUS_OVERRUN if strobe.overrun else STATUS_PROCESSED
    word = status << 62
    word |= strobe.entry << 58
    word |= strobe.sequence << 53
    word |= strobe.index << 42
    word |= min(strobe.lost, 255) << 16
    if status == STATUS_PROCESSED:
        word |= details["verdict"] << 61
        word |= modulation << 40
        word |= details["evm"] << 24
        word |= details["frequency"]
    return word


# Whole case

def run_case(samples, configs, reference, n_taps, release_delay=64, apply_delay=0, energy_rule="spec", rounding=None):
    """Run the model over sample lines and return strobes, records, symbols and details."""
    path = TriggerPath(n_taps, reference, release_delay, energy_rule=energy_rule)
    lines = []
    pending = sorted(configs)
    assert pending and pending[0][0] == 0, "configs must start at line 0"
    _, entry0, threshold0 = pending.pop(0)
    path.apply(entry0, threshold0)
    due = None

    for line, (valid, word) in enumerate(samples):
        if pending and due is None and line >= pending[0][0]:
            due = line + (apply_delay if line > 0 else 0)
        if due is not None and line >= due and not path.window_open():
            _, entry, threshold = pending.pop(0)
            path.apply(entry, threshold)
            due = None
        if valid:
            lines.append(line)
            path.step(word)
    assert not pending and due is None, "a configuration was never applied"

    strobes = path.strobes
    records = []
    symbols = []
    details_list = []
    for strobe in strobes:
        strobe.sample_line = lines[strobe.sample]
        strobe.first_line = lines[strobe.first]
        strobe.last_line = lines[strobe.last] if strobe.last < len(lines) else None
        if strobe.overrun:
            records.append(record_word(strobe))
            details_list.append(None)
            continue
        assert strobe.memory is not None, f"burst at line {strobe.sample_line} runs past the end"
        assert strobe.memory == snapshot(samples, lines, strobe), "bank contents differ from the stream"
        entry = Entry(reference, strobe.entry)
        details, store = estimate(strobe.memory, strobe.start, entry, rounding=rounding)
        records.append(record_word(strobe, details, entry.modulation))
        symbols.append(store)
        details_list.append(details)
    return {
        "strobes": strobes,
        "records": records,
        "symbols": symbols,
        "details": details_list,
        "ratios": path.ratios,
    }


def snapshot(samples, lines, strobe):
    memory = [None] * BURST_SAMPLES
    for n in range(BURST_SAMPLES):
        memory[(strobe.start + n) % BURST_SAMPLES] = samples[lines[strobe.first + n]][1]
    return memory


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def load_case(folder):
    counts = read_hex(os.path.join(folder, "counts.hex"))
    if len(counts) != 6:
        raise SystemExit(f"error: {folder}/counts.hex must have 6 lines")
    case = {"counts": counts}
    names = ["samples", "configs", "triggers", "records", "symbols", "reference"]
    for name, count in zip(names, counts):
        values = read_hex(os.path.join(folder, name + ".hex"))
        if len(values) != count:
            raise SystemExit(f"error: {folder}/{name}.hex has {len(values)} lines, counts.hex says {count}")
        case[name] = values
    case["bursts"] = read_hex(os.path.join(folder, "bursts.hex"))
    if len(case["bursts"]) != counts[2]:
        raise SystemExit(f"error: {folder}/bursts.hex does not match the trigger count")
    case["samples"] = [((value >> 32) & 1, value & 0xFFFFFFFF) for value in case["samples"]]
    case["configs"] = [(value >> 32, (value >> 16) & 7, value & 0xFFFF) for value in case["configs"]]
    return case


def expected_files(result):
    triggers = []
    bursts = []
    for strobe in result["strobes"]:
        triggers.append((strobe.sample_line << 32) | (strobe.descriptor << 16) | strobe.index)
        bursts.append((strobe.first_line << 32) | strobe.last_line)
    symbols = [word for store in result["symbols"] for word in store]
    return {"triggers": triggers, "bursts": bursts, "records": result["records"], "symbols": symbols}


def compare_case(folder, n_taps):
    """Rerun the model on a case's inputs and compare with its expected files."""
    case = load_case(folder)
    result = run_case(case["samples"], case["configs"], case["reference"], n_taps)
    expected = expected_files(result)
    failures = []
    for name in ["triggers", "bursts", "records", "symbols"]:
        stored = case[name]
        model = expected[name]
        if len(stored) != len(model):
            failures.append(f"{name}: {len(stored)} lines in the case, {len(model)} from the model")
            continue
        for line, (a, b) in enumerate(zip(stored, model)):
            if a != b:
                failures.append(f"{name} line {line}: case {a:x}, model {b:x}")
                break
    return result, failures


def describe_record(word):
    status = word >> 62
    verdict = (word >> 61) & 1
    evm = (word >> 24) & 0xFFFF
    frequency = signed(word & 0xFFFF, 16)
    return status, verdict, evm, frequency


def main():
    parser = argparse.ArgumentParser(description="Run the bmt model on a case folder and compare")
    parser.add_argument("cases", nargs="+", help="case folders under tests/cases")
    parser.add_argument("--package", default=os.path.join(os.path.dirname(__file__), "..", "rtl", "bmt_pkg.sv"))
    arguments = parser.parse_args()
    n_taps = read_n_taps(arguments.package)

    status = 0
    for folder in arguments.cases:
        print(f"model: {folder} (N_TAPS={n_taps})")
        result, failures = compare_case(folder, n_taps)
        for strobe, word in zip(result["strobes"], result["records"]):
            kind, verdict, evm, frequency = describe_record(word)
            print(f"  line {strobe.sample_line:6d} seq {strobe.sequence:2d} entry {strobe.entry} "
                  f"status {kind} evm {100 * evm / 8192:6.2f}% verdict {'pass' if verdict else 'fail'} "
                  f"delta {frequency}")
        for failure in failures:
            print(f"  MISMATCH {failure}")
        print(f"  {'FAIL' if failures else 'PASS'} {folder}")
        status |= bool(failures)
    sys.exit(status)


if __name__ == "__main__":
    main()
