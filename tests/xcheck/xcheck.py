#!/usr/bin/env python3
# Four-state reset check on the netlist

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from netlist import CheckError, finish, model_files, prepare_netlist, say, simulate

HERE = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="Reset the netlist from X and look for unknown control outputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", help="netlist edits to apply first")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    say(f"xcheck: netlist {args.netlist}")
    netlist, text = prepare_netlist(args.netlist, work, args.edits)

    # Simulate the whole netlist from X
    sources = [HERE / "xcheck_tb.sv", netlist] + model_files(text)
    status, lines = simulate(sources, "xcheck_tb", work)
    passed = any(line.startswith("PASS xcheck") for line in lines)
    if status != 0 or not passed:
        say(f"xcheck: simulator exit status {status}")
    finish(status != 0 or not passed, "xcheck")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL xcheck: {error}")
        sys.exit(1)
