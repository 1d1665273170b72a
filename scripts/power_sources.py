#!/usr/bin/env python3
"""Feed points of the static drop"""

import re
import sys

# Assumed TopMetal2 straps of the chip, in um above the block's south edge
STRAP_START = {"VDD": 50.0, "VSS": 150.0}
STRAP_PITCH = 200.0


def stripes(def_path):
    # Read the TopMetal1 stripes of each supply net from the DEF
    units = 1000.0
    found = {"VDD": set(), "VSS": set()}
    net = None
    with open(def_path) as handle:
        in_special = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            if not in_special:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            shape = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if shape and net in found and shape.group(1) == shape.group(3):
                x = int(shape.group(1)) / units
                found[net].add((x, int(shape.group(2)) / units, int(shape.group(4)) / units))
    return found


def main():
    found = stripes(sys.argv[1])
    print("# Feed points of the static drop")
    print()
    print("# Written by scripts/power_sources.py from the final DEF, where the TopMetal1 stripes")
    print("# cross the chip's assumed TopMetal2 straps")
    print("[power]")
    for net in ("VDD", "VSS"):
        if not found[net]:
            sys.exit(f"power_sources: no TopMetal1 stripe of {net} in {sys.argv[1]}")
        points = []
        for x, bottom, top in sorted(found[net]):
            y = STRAP_START[net]
            while y <= top:
                if y >= bottom:
                    points.append(f'["TopMetal1", {x:.1f}, {y:.1f}]')
                y += STRAP_PITCH
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("    " + ", ".join(points[index:index + 4]) + ",")
        print("]")
        print(f"power_sources: {net} fed at {len(points)} points", file=sys.stderr)


main()
