#!/usr/bin/env python3
# Sustained-burst latencies on the netlist

import argparse
import re
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from netlist import ROOT, CheckError, finish, model_files, period_failures, prepare_netlist, say, simulate

LIMITS = ROOT / "signoff" / "bmt.limits.toml"
PACKAGE = ROOT / "rtl" / "bmt_pkg.sv"
BENCH = ROOT / "tb" / "bmt_tb.sv"
PREFIX = "bench_"
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
TERM = re.compile(r"^\s*(\w+)\s*(?:-\s*(\w+)\s*)?$")


def bench_goals(path):
    goals = []
    for goal in tomllib.loads(Path(path).read_text()).get("goal", []):
        expression = goal.get("value", goal["figure"])
        match = TERM.match(expression)
        if not match:
            if PREFIX in expression:
                raise CheckError(f"goal {goal['figure']}: cannot read '{expression}'")
            continue
        names = [name for name in match.groups() if name]
        if not all(name.startswith(PREFIX) for name in names):
            continue
        goals.append({"figure": goal["figure"], "names": names,
                      "min": goal.get("min"), "max": goal.get("max")})
    if not goals:
        raise CheckError(f"{path} holds no goal on a bench figure")
    return goals


def tighten(goals, path):
    # An override may only narrow a goal, because no target is relaxed
    by_figure = {goal["figure"]: goal for goal in goals}
    for change in tomllib.loads(Path(path).read_text()).get("goal", []):
        goal = by_figure.get(change.get("figure"))
        if goal is None:
            raise CheckError(f"{path}: no bench goal {change.get('figure')}")
        if "max" in change:
            if goal["max"] is not None and change["max"] > goal["max"]:
                raise CheckError(f"{path}: {goal['figure']} max {change['max']} relaxes {goal['max']}")
            goal["max"] = change["max"]
        if "min" in change:
            if goal["min"] is not None and change["min"] < goal["min"]:
                raise CheckError(f"{path}: {goal['figure']} min {change['min']} relaxes {goal['min']}")
            goal["min"] = change["min"]
        say(f"latency: {goal['figure']} tightened to min {goal['min']} max {goal['max']}")


def judge(goals, figures):
    failures = []
    for goal in goals:
        missing = [name for name in goal["names"] if name[len(PREFIX):] not in figures]
        if missing:
            failures.append(f"no FIGURE {missing[0][len(PREFIX):]} for {goal['figure']}")
            continue
        values = [figures[name[len(PREFIX):]] for name in goal["names"]]
        value = values[0] - values[1] if len(values) == 2 else values[0]
        limit = []
        if goal["min"] is not None:
            limit.append(f"min {goal['min']}")
        if goal["max"] is not None:
            limit.append(f"max {goal['max']}")
        low = goal["min"] is not None and value < goal["min"]
        high = goal["max"] is not None and value > goal["max"]
        verdict = "over its limit" if high else "under its limit" if low else "ok"
        say(f"  {goal['figure']:<28} {value:>6}   {', '.join(limit):<10}  {verdict}")
        if low or high:
            failures.append(f"{goal['figure']} {value} {verdict} ({', '.join(limit)})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run the workload bench on a netlist and hold its figures to the goals")
    parser.add_argument("--netlist", default=str(ROOT / "build" / "flow" / "5_final.v"))
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "latency"))
    parser.add_argument("--limits", default=str(LIMITS))
    parser.add_argument("--tighten", help="goals that replace those of the limits file, narrower only")
    parser.add_argument("--edits", help="netlist edits to apply first")
    parser.add_argument("--cases-at", default="tests",
                        help="path, relative to the bench's working folder, at which the bench reads the tests folder")
    parser.add_argument("--est-period", type=float, default=8.510, help="est_clk period in ns")
    parser.add_argument("--bench-period", type=float, help=argparse.SUPPRESS)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    say(f"latency: netlist {args.netlist}")
    say(f"latency: est_clk period {args.est_period:.3f} ns")
    goals = bench_goals(args.limits)
    if args.tighten:
        tighten(goals, args.tighten)
    netlist, text = prepare_netlist(args.netlist, work, args.edits)

    # Link the cases, which the bench reads relative to its working folder
    cases = work / args.cases_at
    cases.parent.mkdir(parents=True, exist_ok=True)
    if cases.is_symlink() or cases.exists():
        cases.unlink()
    cases.symlink_to(ROOT / "tests", target_is_directory=True)

    # Simulate the whole netlist under the bench's default run, the workload
    # A different bench period is only for showing that the period check fails.
    bench_period = args.est_period if args.bench_period is None else args.bench_period
    if bench_period != args.est_period:
        say(f"latency: bench forced to est_clk period {bench_period:.3f} ns")
    sources = [PACKAGE, BENCH, netlist] + model_files(text)
    start = time.monotonic()
    status, lines = simulate(sources, "bmt_tb", work, plusargs=[f"period_ns={bench_period}"])
    say(f"latency: simulation took {time.monotonic() - start:.0f} s, exit status {status}")

    failures = []
    if status != 0:
        failures.append(f"simulator exit status {status}")
    if not any(line.startswith("test workload,") for line in lines):
        failures.append("the bench did not start the workload run")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        failures.append("no BENCH PASS")
    failures += period_failures(lines, args.est_period, "latency")

    # Read the figures and hold them to the goals
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    say("latency: figures")
    for name, value in figures.items():
        say(f"  {name:<28} {value:>6}")
    say("latency: goals")
    failures += judge(goals, figures)

    for failure in failures:
        say(f"FAIL latency: {failure}")
    finish(bool(failures), "latency-check")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL latency-check: {error}")
        sys.exit(1)
