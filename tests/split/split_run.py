#!/usr/bin/env python3
# Either-side runs of the testbench on a netlist

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from netlist import ROOT, CheckError, model_files, say, simulate

sys.path.insert(0, str(Path(__file__).resolve().parent))
import split_netlist

CASES = re.compile(r"\"([^\"]*)tests/cases/")
SELECT = re.compile(r"^split: (\d+) of (\d+) selects late, signature ([0-9a-f]{8})\s*$")
DEFAULT_PATTERNS = ["all:0", "all:1", "seed:1", "seed:2", "seed:3", "seed:4"]

# Named patterns
# pipeline-first sets late every net at the reference SRAMs' address and enable pins,
# and at their write enables the host's nets alone. It is the order in which the est
# reset clears the pipeline's read flags before the host request, while the address
# still holds the pipeline's word, which random seeds seldom give.
NAMED_PATTERNS = {
    "pipeline-first": r"match:u_reference\.\w+/A_(ADDR|MEN)|u_reference\.\w+/A_WEN:.*host_",
}


def slow_libraries():
    command = "source flow/settings.tcl; puts $slow_libs"
    result = subprocess.run(["tclsh"], input=command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        raise CheckError(f"can't read the Liberty files from flow/settings.tcl: {result.stderr.strip()}")
    return result.stdout.split()


def read_sinks(path):
    sinks = []
    for line in Path(path).read_text().splitlines():
        index, domain, kind, name = line.split()[:4]
        sinks.append({"index": int(index), "domain": domain, "kind": kind, "name": name})
    return sinks


def ranges(indices):
    spans = []
    for index in indices:
        if spans and spans[-1][1] == index - 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in spans) or "none"


def pattern_bits(pattern, sinks, work):
    """Select bits of one pattern and the plusarg that gives them to the netlist."""
    kind, _, value = NAMED_PATTERNS.get(pattern, pattern).partition(":")
    count = len(sinks)
    if kind == "all" and value in ("0", "1"):
        return split_netlist.late_bits(count, every=int(value)), f"split_all={value}"
    if kind == "seed" and value.isdigit():
        return split_netlist.late_bits(count, seed=int(value)), f"split_seed={value}"

    # Write other patterns to a file: the sinks that match, or those of a seed that match
    seed, _, expression = value.partition(":")
    if kind == "match" and value:
        bits = [1 if re.search(value, sink["name"]) else 0 for sink in sinks]
    elif kind == "seed" and seed.isdigit() and expression:
        bits = [bit if re.search(expression, sink["name"]) else 0
                for bit, sink in zip(split_netlist.late_bits(count, seed=int(seed)), sinks)]
    else:
        raise CheckError(f"can't read pattern '{pattern}' (all:0, all:1, seed:N, seed:N:REGEX, match:REGEX "
                         f"or {', '.join(NAMED_PATTERNS)})")
    if not any(bits):
        raise CheckError(f"pattern {pattern} sets no select late")
    path = work / "late.mem"
    path.write_text("".join(f"{bit}\n" for bit in bits))
    return bits, f"split_file={path}"


def test_plusargs(spec):
    # A test can take plusargs of its own, as in reset_reference_write:reset_kind=est
    test, _, extra = spec.partition(":")
    return test, [plusarg for plusarg in extra.split(",") if plusarg]


def folder_name(text):
    return re.sub(r"[^A-Za-z0-9]+", "_", text)


def bench_run(args, netlist_path, models, spec, work, plusargs, prefix):
    """Simulate one test of the bench on a netlist; the status, the lines and the seconds."""
    test, extra = test_plusargs(spec)
    cases = work / prefix / "tests"
    cases.parent.mkdir(parents=True, exist_ok=True)
    if cases.is_symlink() or cases.exists():
        cases.unlink()
    cases.symlink_to(Path(args.src).resolve() / "tests", target_is_directory=True)

    sources = [Path(args.src) / "rtl" / "bmt_pkg.sv", args.bench]
    defines = []
    if args.memory_checks:
        probes = Path(args.src) / "tb"
        sources += [probes / "bmt_capture_probe.sv", probes / "bmt_single_port_probe.sv"]
        defines.append("MEMORY_CHECKS")
    sources += [netlist_path] + models
    start = time.monotonic()
    status, lines = simulate(sources, "bmt_tb", work, defines=defines, plusargs=[f"test={test}"] + extra + plusargs)
    return status, lines, time.monotonic() - start


def bench_problems(spec, status, lines):
    test, _ = test_plusargs(spec)
    problems = []
    if not any(line.startswith(f"test {test},") for line in lines):
        problems.append(f"the bench did not start test {test}")
    if status != 0:
        problems.append(f"simulator exit status {status}")
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        errors = [line.strip() for line in lines if line.startswith("ERROR")]
        problems += errors[:3] or [f"bench verdict {verdicts or 'missing'}"]
    return problems


def bench_lines(lines):
    # Keep what the bench printed, without the compiler's and the select's lines
    return [line for line in lines if not line.startswith(("split: ", "/"))]


def run_one(args, netlist_path, models, sinks, test, pattern, prefix):
    label = f"{test} {pattern}"
    work = Path(args.work) / "runs" / f"{folder_name(test)}_{folder_name(pattern)}"
    work.mkdir(parents=True, exist_ok=True)
    bits, plusarg = pattern_bits(pattern, sinks, work.resolve())
    late = [index for index, bit in enumerate(bits) if bit]
    (work / "late.txt").write_text("".join(f"{sinks[index]['name']}\n" for index in late))
    listed = ranges(late)
    if len(listed) > 120:
        listed = f"{listed[:120]}..."
    say(f"run {label}: {len(late)} of {len(sinks)} selects late ({listed}), names in {work / 'late.txt'}")
    try:
        status, lines, seconds = bench_run(args, netlist_path, models, test, work,
                                           [plusarg, f"split_window_ns={args.window_ns}"] + args.plusarg, prefix)
    except CheckError as error:
        return False, f"{label}: {error}", 0.0, []

    # Check that the netlist took the sides asked for
    problems = []
    selects = [SELECT.match(line) for line in lines if SELECT.match(line)]
    expected = (len(late), len(sinks), f"{split_netlist.signature(bits):08x}")
    if len(selects) != 1:
        problems.append(f"the netlist printed {len(selects)} select lines, not one")
    elif (int(selects[0].group(1)), int(selects[0].group(2)), selects[0].group(3)) != expected:
        problems.append(f"the netlist set {selects[0].group(0)[7:]}, expected {expected[0]} of {expected[1]} "
                        f"with signature {expected[2]}")
    problems += bench_problems(test, status, lines)
    if problems:
        return False, f"{label}: " + "; ".join(problems), seconds, lines
    return True, f"{label}: {len(late)} of {len(sinks)} selects late", seconds, lines


def plain_run(args, models, test, prefix, split_lines):
    """Run the untransformed netlist and compare its bench output with the run that set every sink early."""
    label = f"{test} plain netlist against all:0"
    work = Path(args.work) / "runs" / f"{folder_name(test)}_plain"
    work.mkdir(parents=True, exist_ok=True)
    try:
        status, lines, seconds = bench_run(args, Path(args.netlist).resolve(), models, test, work, args.plusarg, prefix)
    except CheckError as error:
        return False, f"{label}: {error}", 0.0
    problems = bench_problems(test, status, lines)
    plain = bench_lines(lines)
    split = bench_lines(split_lines)
    if plain != split:
        first = next((index for index, (one, other) in enumerate(zip(plain, split)) if one != other),
                     min(len(plain), len(split)))
        problems.append(f"the outputs differ from line {first + 1}: plain "
                        f"'{plain[first] if first < len(plain) else 'end'}', all:0 "
                        f"'{split[first] if first < len(split) else 'end'}'")
    if problems:
        return False, f"{label}: " + "; ".join(problems), seconds
    return True, f"{label}: {len(plain)} equal lines", seconds


def main():
    parser = argparse.ArgumentParser(description="Run the testbench on the either-side netlist under several select patterns")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--src", required=True, help="copy under test, with rtl/, tb/ and tests/")
    parser.add_argument("--bench", help="testbench file, tb/bmt_tb.sv of the copy by default")
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", help="Liberty files, the slow corner of flow/settings.tcl by default")
    parser.add_argument("--tests", nargs="+", default=["reset_est", "reset_apb", "reset_smp"],
                        help="bench tests, each as NAME or NAME:PLUSARG[,PLUSARG...] with plusargs of its own")
    parser.add_argument("--patterns", nargs="+", default=DEFAULT_PATTERNS,
                        help="all:0, all:1, seed:N, seed:N:REGEX (the seed's selects that match), match:REGEX, "
                             "or pipeline-first: at the reference SRAMs, the address and enable pins late and the "
                             "write enables late for the host's nets only, as when an est reset clears the "
                             "pipeline's read flags first and lets a held host write through to the "
                             "pipeline's address")
    parser.add_argument("--window-ns", type=float, default=0.0,
                        help="late side only for changes this close before an edge, a whole cycle if 0")
    parser.add_argument("--plusarg", action="append", default=[], help="further plusarg of every run, without the +")
    parser.add_argument("--memory-checks", action="store_true", help="build the bench with its SRAM probes")
    parser.add_argument("--check-plain", action="store_true",
                        help="also run the untransformed netlist and require the all:0 run to print the same")
    args = parser.parse_args()
    args.bench = str(Path(args.bench or Path(args.src) / "tb" / "bmt_tb.sv").resolve())
    if args.check_plain and "all:0" not in args.patterns:
        raise CheckError("--check-plain compares with the all:0 run, which the patterns leave out")
    os.environ.setdefault("NETLIST_SIM", str(ROOT / "tools" / "netlist_sim.sh"))

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    found = CASES.search(Path(args.bench).read_text())
    if not found:
        raise CheckError(f"{args.bench} names no tests/cases folder")
    prefix = found.group(1)

    # Write the either-side netlist and its sink list
    netlist_path = work / "split.v"
    sinks_path = work / "sinks.txt"
    liberty = args.liberty or slow_libraries()
    start = time.monotonic()
    result = subprocess.run([sys.executable, str(Path(split_netlist.__file__)), "--netlist", args.netlist,
                             "--liberty", *liberty, "--out", str(netlist_path), "--sinks", str(sinks_path)])
    if result.returncode != 0:
        raise CheckError("the netlist transform failed")
    say(f"transform took {time.monotonic() - start:.1f} s")
    sinks = read_sinks(sinks_path)
    if not sinks:
        raise CheckError("the netlist has no sink, so no run could split an edge")
    counts = defaultdict(int)
    own = defaultdict(list)
    for sink in sinks:
        if sink["kind"] == "reset":
            own[sink["name"].split(":")[0]].append(sink["index"])
        else:
            say(f"sink {sink['index']:>5} {sink['domain']:<8} {sink['kind']:<6} {sink['name']}")
        counts[sink["domain"]] += 1
    for name, indices in own.items():
        say(f"own-reset sink {name}: selects {ranges(indices)}")
    say(f"{len(own)} own-reset macro sinks")
    say("selects per domain: " + ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items())))
    models = model_files(Path(args.netlist).read_text())

    # Run every test under every pattern
    results = []
    for test in args.tests:
        for pattern in args.patterns:
            passed, text, seconds, lines = run_one(args, netlist_path, models, sinks, test, pattern, prefix)
            line = f"{'PASS' if passed else 'FAIL'} split {text} ({seconds:.0f} s)"
            say(line)
            results.append((passed, line))
            if args.check_plain and pattern == "all:0":
                passed, text, seconds = plain_run(args, models, test, prefix, lines)
                line = f"{'PASS' if passed else 'FAIL'} split {text} ({seconds:.0f} s)"
                say(line)
                results.append((passed, line))

    say("summary")
    for _, line in results:
        print(line, flush=True)
    failed = sum(1 for passed, _ in results if not passed)
    if failed:
        say(f"FAIL split-check: {failed} of {len(results)} runs failed")
        sys.exit(1)
    say(f"PASS split-check: {len(results)} runs")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL split-check: {error}")
        sys.exit(1)
