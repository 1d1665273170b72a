#!/usr/bin/env python3
# Scan shift check on the stitched netlist

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from netlist import CheckError, aliases, finish, instances, model_files, period_failures, prepare_netlist, say, simulate

HERE = Path(__file__).resolve().parent
SCAN_INPUT = "SCD"
PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
LOCKUP_CELL = "sg13g2_dllrq_1"


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.loads = defaultdict(list)
        self.same = {}
        for left, right in aliases(text):
            self.same[left] = right
        for cell, name, pins in instances(text):
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin not in ("Q", "Q_N", "X", "Y"):
                    self.loads[self.root(net)].append((name, pin))

    def root(self, net):
        while net in self.same:
            net = self.same[net]
        return net

    def output_nets(self, name):
        cell, pins = self.cells[name]
        return [(pins[pin], pin == "Q_N") for pin in ("Q", "Q_N", "X", "Y") if pin in pins]

    def next_links(self, starts):
        # Follow buffers and inverters to the scan inputs and ports that the nets reach
        found = []
        stack = [(self.root(net), inverted) for net, inverted in starts]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(("net", current, inverted))
            for name, pin in self.loads.get(current, []):
                cell, pins = self.cells[name]
                if pin == SCAN_INPUT:
                    found.append(("flop", name, inverted))
                elif cell == LOCKUP_CELL and pin == "D":
                    found.append(("latch", name, inverted))
                elif PASS_CELL.match(cell) and pin == "A":
                    for output, _ in self.output_nets(name):
                        stack.append((self.root(output), inverted ^ cell.startswith("sg13g2_inv")))
        return found

    def scan_flops(self):
        return {name for name, (cell, pins) in self.cells.items() if SCAN_INPUT in pins}


def trace(netlist, index):
    # A lock-up latch passes the bit on within the same shift cycle, so it adds no length
    port_out = netlist.root(f"scan_out[{index}]")
    flops = []
    latches = []
    starts = [(f"scan_in[{index}]", False)]
    while True:
        links = netlist.next_links(starts)
        targets = [(kind, name, flip) for kind, name, flip in links if kind in ("flop", "latch")]
        ends = [flip for kind, name, flip in links if kind == "net" and name == port_out]
        if len(targets) > 1:
            raise CheckError(f"chain {index} forks after {len(flops)} flops into " +
                             ", ".join(name for _, name, _ in targets[:4]))
        if targets:
            kind, name, flip = targets[0]
            if name in flops or name in (latch for latch, _ in latches):
                raise CheckError(f"chain {index} loops back to {name}")
            if kind == "latch":
                latches.append((name, len(flops)))
            else:
                flops.append(name)
            starts = [(output, flip ^ inverting) for output, inverting in netlist.output_nets(name)]
            continue
        if ends:
            return flops, ends[0], latches
        last = flops[-1] if flops else f"scan_in[{index}]"
        error = CheckError(f"chain {index} stops after {len(flops)} flops, at {last}, short of {port_out}")
        error.flops = flops
        raise error


def write_header(path, chains):
    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inverted = ", ".join("1'b1" if flip else "1'b0" for _, flip in chains)
    path.write_text(
        f"localparam int CHAIN_COUNT = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of the netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", help="netlist edits to apply first")
    parser.add_argument("--est-period", type=float, default=8.510, help="est_clk period in ns")
    parser.add_argument("--bench-period", type=float, help=argparse.SUPPRESS)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    say(f"scan: netlist {args.netlist}")
    say(f"scan: est_clk period {args.est_period:.3f} ns")
    netlist_path, text = prepare_netlist(args.netlist, work, args.edits)

    # Find the chain count from the scan ports
    width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
    if not width:
        raise CheckError("the netlist has no scan_in bus")
    count = int(width.group(1)) + 1
    netlist = Netlist(text)
    say(f"scan: {len(netlist.cells)} cells, {len(netlist.scan_flops())} scan flops, {count} chains")

    # Trace every chain from scan_in to scan_out
    failed = False
    chains = []
    on_chain = set()
    latch_count = 0
    for index in range(count):
        try:
            flops, inverted, latches = trace(netlist, index)
        except CheckError as error:
            say(f"FAIL {error}")
            failed = True
            on_chain.update(getattr(error, "flops", []))
            chains.append(([], False))
            continue
        if not flops:
            say(f"FAIL chain {index} holds no flop")
            failed = True
        overlap = on_chain.intersection(flops)
        if overlap:
            say(f"FAIL chain {index} shares {len(overlap)} flops with another chain")
            failed = True
        on_chain.update(flops)
        chains.append((flops, inverted))
        say(f"scan: chain {index} traced, {len(flops)} flops from {flops[0] if flops else '-'}"
            f"{', inverted' if inverted else ''}")
        for latch, position in latches:
            say(f"scan: chain {index} passes the lock-up latch {latch} after {position} flops")
        latch_count += len(latches)
    latches = {name for name, (cell, _) in netlist.cells.items() if cell == LOCKUP_CELL}
    say(f"scan: {latch_count} of {len(latches)} lock-up latches on the traced chains")
    if latch_count < len(latches):
        say(f"FAIL {len(latches) - latch_count} lock-up latches are on no traced chain")
        failed = True
    left_out = netlist.scan_flops() - on_chain
    if left_out:
        say(f"FAIL {len(left_out)} scan flops are on no chain, for example {sorted(left_out)[0]}")
        failed = True
    lengths = [len(flops) for flops, _ in chains if flops]
    if lengths:
        say(f"scan: longest chain {max(lengths)}, mean {sum(lengths) / len(lengths):.1f}")

    # Shift all ones, all zeros and a walking one through every traced chain
    # A different bench period is only for showing that the period check fails.
    bench_period = args.est_period if args.bench_period is None else args.bench_period
    if bench_period != args.est_period:
        say(f"scan: bench forced to est_clk period {bench_period:.3f} ns")
    write_header(work / "scan_chains.svh", chains)
    sources = [HERE / "scan_tb.sv", netlist_path] + model_files(text)
    status, lines = simulate(sources, "scan_tb", work, include_dirs=[work], plusargs=[f"period_ns={bench_period}"])
    passed = any(line.startswith("PASS scan") for line in lines)
    if status != 0 or not passed:
        say(f"scan: simulator exit status {status}")
        failed = True
    for failure in period_failures(lines, args.est_period, "scan"):
        say(f"FAIL scan: {failure}")
        failed = True
    finish(failed, "scan-check")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        say(f"FAIL scan-check: {error}")
        sys.exit(1)
