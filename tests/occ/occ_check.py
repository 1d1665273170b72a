#!/usr/bin/env python3
# OCC check on the netlist

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from netlist import CheckError, finish, instances, model_files, prepare_netlist, say, simulate

HERE = Path(__file__).resolve().parent
OCCS = ("u_occ_est", "u_occ_smp")


def main():
    parser = argparse.ArgumentParser(description="Simulate both OCCs of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", help="netlist edits to apply first")
    parser.add_argument("--sdf", help="delays to annotate, run with NETLIST_SIM_TIMED")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    say(f"occ: netlist {args.netlist}")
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
    sources = [HERE / "occ_monitor.sv", HERE / "occ_tb.sv", netlist] + model_files(text)
    if args.sdf:
        sdf = Path(args.sdf).resolve()
        if not sdf.is_file():
            raise CheckError(f"no delays at {sdf}")
        say(f"occ: delays from {sdf}")
        status, lines = simulate(sources, "occ_tb", work, defines=["OCC_SDF"], plusargs=[f"occ_sdf={sdf}"],
                                 command_variable="NETLIST_SIM_TIMED")
    else:
        status, lines = simulate(sources, "occ_tb", work)
    passed = any(line.startswith("PASS occ") for line in lines)
    if status != 0 or not passed:
        say(f"occ: simulator exit status {status}")
    finish(status != 0 or not passed, "occ-check")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL occ-check: {error}")
        sys.exit(1)
