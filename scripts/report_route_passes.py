#!/usr/bin/env python3
"""Where the detailed router's violations lie, pass by pass.

Reads the reports that detailed_route writes with -drc_report_iter_step and prints, for each, the count by
layer and type and a map of the die in 20 um tiles (south at the bottom). It reports; it judges nothing.
"""
import re
import sys
from collections import Counter
from pathlib import Path

TILE = 20.0
TYPE = re.compile(r"violation type:\s*(.+)")
BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read(path):
    violations = []
    kind = None
    for line in Path(path).read_text().splitlines():
        match = TYPE.search(line)
        if match:
            kind = match.group(1).strip()
            continue
        match = BOX.search(line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
        elif "bbox" in line:
            raise SystemExit(f"{path}: unparsed line: {line.strip()}")
    return violations


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: report_route_passes.py REPORT...")
    for path in sys.argv[1:]:
        violations = read(path)
        print(f"{path}: {len(violations)} violations")
        if not violations:
            continue
        layers = Counter(layer for _, layer, _, _ in violations)
        kinds = Counter(kind for kind, _, _, _ in violations)
        print("  by layer: " + ", ".join(f"{layer} {count}" for layer, count in layers.most_common()))
        print("  by type: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common(6)))
        tiles = Counter((int(x // TILE), int(y // TILE)) for _, _, x, y in violations)
        columns = max(column for column, _ in tiles) + 1
        rows = max(row for _, row in tiles) + 1
        print(f"  map, {TILE:.0f} um tiles, x to the east, south row last:")
        for row in reversed(range(rows)):
            print(f"  y {row * TILE:5.0f} " + " ".join(f"{tiles.get((column, row), 0):5d}" for column in range(columns)))
        south = sum(1 for _, _, _, y in violations if y < 10.0)
        print(f"  within 10 um of the south edge: {south}")


if __name__ == "__main__":
    main()
