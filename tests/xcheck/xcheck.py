#!/usr/bin/env python3
# Four-state reset check on the netlist

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from netlist import CheckError, finish, model_files, period_failures, prepare_netlist, say, simulate

HERE = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="Reset the netlist from X and look for unknown control outputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", help="netlist edits to apply first")
    parser.add_argument("--est-period", type=float, default=8.510, help="est_clk period in ns")
    parser.add_argument("--bench-period", type=float, help=argparse.SUPPRESS)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    say(f"xcheck: netlist {args.netlist}")
    say(f"xcheck: est_clk period {args.est_period:.3f} ns")
    netlist, text = prepare_netlist(args.netlist, work, args.edits)

    # Simulate the whole netlist from X
    # A different bench period is only for showing that the period check fails.
    bench_period = args.est_period if args.bench_period is None else args.bench_period
    if bench_period != args.est_period:
        say(f"xcheck: bench forced to est_clk period {bench_period:.3f} ns")
    sources = [HERE / "xcheck_tb.sv", netlist] + model_files(text)
    status, lines = simulate(sources, "xcheck_tb", work, plusargs=[f"period_ns={bench_period}"])
    passed = any(line.startswith("PASS xcheck") for line in lines)
    if status != 0 or not passed:
        say(f"xcheck: simulator exit status {status}")
    failures = period_failures(lines, args.est_period, "xcheck")
    for failure in failures:
        say(f"FAIL xcheck: {failure}")
    finish(status != 0 or not passed or bool(failures), "xcheck")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL xcheck: {error}")
        sys.exit(1)
