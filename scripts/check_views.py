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
TABLE = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(\w+\)\s*\{\s*values\s*\()([^;]*?)(\)\s*;)")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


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


def pin_group(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        start = text.find(f"pin({pin})")
    if start < 0:
        return None
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return start, position + 1
    return None


def shift_tables(text, shift):
    count = 0

    def shifted(match):
        nonlocal count
        count += 1
        values = NUMBER.sub(lambda number: f"{float(number.group()) + shift:.5f}", match.group(2))
        return match.group(1) + values + match.group(3)

    return TABLE.sub(shifted, text), count


def edited_libraries(edits, work, views):
    # Move every delay and check table of one pin in a copy of its model
    libraries = {}
    for line in Path(edits).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        corner, pin, shift = line.split()
        if corner not in libraries:
            libraries[corner] = work / f"bmt_{corner}.lib"
            libraries[corner].write_text((views / f"bmt_{corner}.lib").read_text())
        text = libraries[corner].read_text()
        span = pin_group(text, pin)
        if span is None:
            raise SystemExit(f"FAIL views-check: no pin {pin} in the {corner} model")
        group, count = shift_tables(text[span[0]:span[1]], float(shift))
        if not count:
            raise SystemExit(f"FAIL views-check: no delay or check table at pin {pin} in the {corner} model")
        libraries[corner].write_text(text[:span[0]] + group + text[span[1]:])
        say(f"views: {corner} model edited: {pin} moved by {float(shift):+.3f} ns in {count} tables")
    return libraries


def run_side(pnr, side, corner, work, top, library):
    out = work / f"{side}_{corner}.txt"
    log = work / f"{side}_{corner}.log"
    environment = dict(os.environ, VIEW_CHECK_SIDE=side, VIEW_CHECK_CORNER=corner,
                       VIEW_CHECK_OUT=str(out), VIEW_CHECK_TOP=str(top), VIEW_CHECK_LIB=str(library))
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(pnr) + ["scripts/check_views.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("linked", "est_clk period", "Error")):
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
    parser.add_argument("--edits", help="model edits to apply to a copy first")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    views = Path(os.environ.get("FLOW_DIR", "build/flow")) / "views"
    say(f"views: est_clk period {os.environ.get('EST_CLK_PERIOD') or '8.510'} ns")
    top = work / "bmt_top.v"
    write_top(args.netlist, top)
    libraries = edited_libraries(args.edits, work, views) if args.edits else {}
    failures = 0
    for corner in args.corners.split(","):
        library = libraries.get(corner, views / f"bmt_{corner}.lib")
        if not library.is_file():
            raise SystemExit(f"FAIL views-check: no model {library}")
        say(f"views: {corner} against {library}")
        flat = run_side(args.pnr, "flat", corner, work, top, library)
        model = run_side(args.pnr, "model", corner, work, top, library)
        failures += compare(corner, flat, model)
    if failures:
        say(f"FAIL views-check: {failures} arcs missing or over the tolerance")
        sys.exit(1)
    say("PASS views-check")


if __name__ == "__main__":
    main()
