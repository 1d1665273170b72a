#!/usr/bin/env python3
# Port timing of two layouts' Liberty models, compared
#
# make views-check reads each corner's Liberty model back in a small top and writes
# the model's port figures (input setup and hold, clock to output) to
# model_CORNER.txt in its work folder. This report compares those files of two
# layouts, the frozen design's and the ECO's, and prints for each corner how many
# figures differ and the largest differences. It judges nothing: the figures are for
# the integration notes. It stops with an error if a file is missing or unreadable,
# or if the two layouts' files do not name the same figures.

import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


def load(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 2:
            raise SystemExit(f"compare_views: {path} line {number}: cannot read '{line}'")
        key = " ".join(words[:-1])
        try:
            figures[key] = float(words[-1])
        except ValueError:
            figures[key] = words[-1]
    if not figures:
        raise SystemExit(f"compare_views: {path} holds no figure")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare the port figures of two layouts' Liberty models")
    parser.add_argument("--base", required=True, help="views-check work folder of the first layout")
    parser.add_argument("--other", required=True, help="views-check work folder of the second layout")
    parser.add_argument("--show", type=int, default=3, help="largest differences to print per corner")
    args = parser.parse_args()

    for corner in CORNERS:
        base = load(Path(args.base) / f"model_{corner}.txt")
        other = load(Path(args.other) / f"model_{corner}.txt")
        if set(base) != set(other):
            missing = sorted(set(base) ^ set(other))
            raise SystemExit(f"compare_views: {corner}: the models name different figures, {missing[:5]}")
        numeric = [key for key in base if isinstance(base[key], float) and isinstance(other[key], float)]
        changed_words = [key for key in base if key not in numeric and base[key] != other[key]]
        differences = sorted(((other[key] - base[key], key) for key in numeric),
                             key=lambda item: abs(item[0]), reverse=True)
        moved = [item for item in differences if abs(item[0]) > 0.0]
        largest = abs(differences[0][0]) * 1000 if differences else 0.0
        print(f"{corner}: {len(numeric)} figures, {len(moved)} differ, largest {largest:.2f} ps, "
              f"{len(changed_words)} non-numeric figures differ")
        for difference, key in moved[:args.show]:
            print(f"  {key:<40} {base[key]:>10.6f} {other[key]:>10.6f}  {difference * 1000:+.2f} ps")
        for key in changed_words:
            print(f"  {key:<40} {base[key]} -> {other[key]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
