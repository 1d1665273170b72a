#!/usr/bin/env python3
# OCC check on the netlist

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from netlist import CheckError, finish, instances, model_files, period_failures, prepare_netlist, say, simulate

HERE = Path(__file__).resolve().parent
OCCS = ("u_occ_est", "u_occ_smp")
FIRST_STAGES = tuple(f"(INSTANCE {occ}\\.u_capture_sync\\.stage1_q" for occ in OCCS)


def without_first_stage_checks(sdf, work):
    # Drop the data setup and hold checks of each OCC's first synchronizer stage. Its input
    # comes from scan_clk at any phase by design, and the cell model would turn every near
    # miss into X, which no flop shows and which the second stage never sees.
    copy = work / "occ.sdf"
    dropped = 0
    in_first_stage = False
    with open(sdf) as source, open(copy, "w") as target:
        for line in source:
            if line.lstrip().startswith("(INSTANCE "):
                in_first_stage = line.strip().startswith(FIRST_STAGES)
            elif in_first_stage and line.lstrip().startswith(("(SETUP", "(HOLD")) and " D) " in line:
                dropped += 1
                continue
            target.write(line)
    if dropped != 4 * len(OCCS):
        raise CheckError(f"found {dropped} data checks of the OCCs' first stages in {sdf}, expected {4 * len(OCCS)}")
    say(f"occ: {dropped} data checks of the OCCs' first synchronizer stages left out of the delays")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Simulate both OCCs of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", help="netlist edits to apply first")
    parser.add_argument("--sdf", help="delays to annotate, run with NETLIST_SIM_TIMED")
    parser.add_argument("--est-period", type=float, default=8.510, help="est_clk period in ns")
    parser.add_argument("--bench-period", type=float, help=argparse.SUPPRESS)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    say(f"occ: netlist {args.netlist}")
    say(f"occ: est_clk period {args.est_period:.3f} ns")
    netlist, text = prepare_netlist(args.netlist, work, args.edits)

    # List the cells of each OCC, which must include its output OR gate
    names = [(cell, name) for cell, name, _ in instances(text) if name.startswith("\\u_occ_")]
    for occ in OCCS:
        cells = sorted(cell for cell, name in names if name.startswith(f"\\{occ}."))
        say(f"occ: {occ} has {len(cells)} cells: " +
            ", ".join(f"{cells.count(cell)} {cell}" for cell in sorted(set(cells))))
        if f"\\{occ}.u_clock_or" not in {name for _, name in names}:
            raise CheckError(f"{occ} has no output gate u_clock_or")

    # Simulate the whole netlist with only the clock and scan ports driven
    # A different bench period is only for showing that the period check fails.
    bench_period = args.est_period if args.bench_period is None else args.bench_period
    if bench_period != args.est_period:
        say(f"occ: bench forced to est_clk period {bench_period:.3f} ns")
    plusargs = [f"period_ns={bench_period}"]
    sources = [HERE / "occ_monitor.sv", HERE / "occ_tb.sv", netlist] + model_files(text)
    if args.sdf:
        sdf = Path(args.sdf).resolve()
        if not sdf.is_file():
            raise CheckError(f"no delays at {sdf}")
        say(f"occ: delays from {sdf}")
        sdf = without_first_stage_checks(sdf, work.resolve())
        status, lines = simulate(sources, "occ_tb", work, defines=["OCC_SDF"], plusargs=plusargs + [f"occ_sdf={sdf}"],
                                 command_variable="NETLIST_SIM_TIMED")
    else:
        status, lines = simulate(sources, "occ_tb", work, plusargs=plusargs)
    passed = any(line.startswith("PASS occ") for line in lines)
    if status != 0 or not passed:
        say(f"occ: simulator exit status {status}")
    failures = period_failures(lines, args.est_period, "occ")
    for failure in failures:
        say(f"FAIL occ: {failure}")
    finish(status != 0 or not passed or bool(failures), "occ-check")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL occ-check: {error}")
        sys.exit(1)
