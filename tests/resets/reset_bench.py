#!/usr/bin/env python3
"""Reset tests of the testbench on the RTL of one source copy"""

import argparse
import os
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "split"))
from netlist import ROOT, CheckError, model_files, say, simulate
from split_run import CASES, bench_problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="copy whose rtl/ is simulated")
    parser.add_argument("--bench", required=True, help="testbench file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tests", nargs="+", required=True)
    args = parser.parse_args()
    os.environ.setdefault("NETLIST_SIM", str(ROOT / "tools" / "netlist_sim.sh"))

    bench = Path(args.bench).resolve()
    found = CASES.search(bench.read_text())
    if not found:
        raise CheckError(f"{bench} names no tests/cases folder")
    work = Path(args.work).resolve()

    # Put the package first and the top last, with the cell and SRAM models
    rtl = Path(args.src).resolve() / "rtl"
    files = sorted(rtl.glob("*.sv"))
    ordered = [rtl / "bmt_pkg.sv"] + [f for f in files if f.name not in ("bmt_pkg.sv", "bmt.sv")] + [rtl / "bmt.sv"]
    text = "".join(path.read_text() for path in ordered)
    sources = ordered + [bench] + model_files(text)

    # Run each test and judge it by the bench's own verdict
    results = []
    for test in args.tests:
        run = work / test
        run.mkdir(parents=True, exist_ok=True)

        # Link the cases where the bench reads them, from its run folder
        cases = run / found.group(1) / "tests"
        cases.parent.mkdir(parents=True, exist_ok=True)
        if cases.is_symlink() or cases.exists():
            cases.unlink()
        cases.symlink_to(Path(args.src).resolve() / "tests", target_is_directory=True)
        start = time.monotonic()
        status, lines = simulate(sources, "bmt_tb", run, plusargs=[f"test={test}"])
        problems = bench_problems(test, status, lines)
        seconds = time.monotonic() - start
        if problems:
            results.append(f"FAIL reset-bench {test}: {'; '.join(problems)} ({seconds:.0f} s)")
        else:
            results.append(f"PASS reset-bench {test} ({seconds:.0f} s)")
        say(results[-1])

    say("summary")
    for line in results:
        print(line, flush=True)
    failed = sum(1 for line in results if line.startswith("FAIL"))
    if failed:
        say(f"FAIL reset-bench: {failed} of {len(results)} tests failed")
        sys.exit(1)
    say(f"PASS reset-bench: {len(results)} tests")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL reset-bench: {error}")
        sys.exit(1)
