#!/usr/bin/env python3
# Read-back check of the hand-off views

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Largest difference allowed between a model arc and the flat timing of the same port
TOLERANCE_NS = 0.050
CORNERS = ("slow", "typ", "fast")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def say(text):
    print(text, flush=True)


def write_top(netlist, path):
    header = Path(netlist).read_text().split(");", 1)[1].split("wire", 1)[0]
    ports = PORT.findall(header)
    if not ports:
        raise SystemExit(f"FAIL views-check: no ports in {netlist}")
    lines = ["module bmt_top (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append("  bmt u_bmt (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    say(f"views: top with {len(ports)} ports in {path}")


def run_side(pnr, side, corner, work, top):
    out = work / f"{side}_{corner}.txt"
    log = work / f"{side}_{corner}.log"
    environment = dict(os.environ, VIEW_CHECK_SIDE=side, VIEW_CHECK_CORNER=corner,
                       VIEW_CHECK_OUT=str(out), VIEW_CHECK_TOP=str(top))
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(pnr) + ["scripts/check_views.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("linked", "Error")):
            say(f"views: {corner} {side}: {line}")
    if status != 0 or not out.is_file():
        raise SystemExit(f"FAIL views-check: the {side} session of {corner} ended with {status}, log in {log}")
    slacks = {}
    for line in out.read_text().splitlines():
        name, direction, delay, slack = line.split()
        slacks[(name, direction, delay)] = None if slack == "none" else float(slack)
    return slacks


def compare(corner, flat, model):
    failures = 0
    rows = []
    for key in sorted(flat):
        name, direction, delay = key
        flat_slack = flat[key]
        model_slack = model.get(key)
        if flat_slack is None and model_slack is None:
            continue
        arc = {("input", "max"): "setup", ("input", "min"): "hold",
               ("output", "max"): "clock to output, max", ("output", "min"): "clock to output, min"}[(direction, delay)]
        if flat_slack is None or model_slack is None:
            rows.append((name, arc, flat_slack, model_slack, None, "missing"))
            failures += 1
            continue
        difference = model_slack - flat_slack
        verdict = "ok" if abs(difference) <= TOLERANCE_NS else "over"
        failures += verdict != "ok"
        rows.append((name, arc, flat_slack, model_slack, difference, verdict))
    say(f"views: {corner} arcs compared: {len(rows)}")
    say(f"{'port':<16} {'arc':<22} {'flat':>8} {'model':>8} {'diff':>8}")
    for name, arc, flat_slack, model_slack, difference, verdict in rows:
        if verdict != "ok" or name.endswith("[0]") or "[" not in name:
            cells = [f"{value:8.3f}" if value is not None else "    none" for value in (flat_slack, model_slack, difference)]
            say(f"{name:<16} {arc:<22} {' '.join(cells)} {verdict}")
    worst = max((abs(row[4]) for row in rows if row[4] is not None), default=0.0)
    say(f"views: {corner} largest difference {worst:.3f} ns, tolerance {TOLERANCE_NS:.3f} ns, {failures} failing arcs")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Read the LEF and Liberty views back and compare their arcs")
    parser.add_argument("--pnr", required=True, help="layout tool command line")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", default=",".join(CORNERS))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    top = work / "bmt_top.v"
    write_top(args.netlist, top)
    failures = 0
    for corner in args.corners.split(","):
        say(f"views: {corner}")
        flat = run_side(args.pnr, "flat", corner, work, top)
        model = run_side(args.pnr, "model", corner, work, top)
        failures += compare(corner, flat, model)
    if failures:
        say(f"FAIL views-check: {failures} arcs missing or over the tolerance")
        sys.exit(1)
    say("PASS views-check")


if __name__ == "__main__":
    main()
