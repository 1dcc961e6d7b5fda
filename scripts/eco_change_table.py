#!/usr/bin/env python3
"""Counts of the late change's changed instances by unit, as an RST table.

usage: scripts/eco_change_table.py LOGIC_CHANGES ECO_CHANGES [ECO_CHANGES ...]

LOGIC_CHANGES is the logic stage's list (instance, change, master, unit, pins) and each ECO_CHANGES the list
of one round of the timing change stage (instance, change, before, after). The timing change stage's cells are counted by the unit
that their name gives (the first level of a hierarchical name), and under "repair" when the name is flat.
"""
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ["added", "removed", "rewired", "resized", "swapped", "moved"]


def rows(path, known):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tchange\t"):
        raise SystemExit(f"{path}: no header")
    result = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 3 or fields[1] not in known:
            raise SystemExit(f"{path}:{number}: unparsed line: {line}")
        result.append(fields)
    return result


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)(\.u_[a-z_]+)?", name)
    if not match:
        return "repair"
    if match.group(1) == "u_datapath" and match.group(2):
        return match.group(1) + match.group(2)
    return match.group(1)


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__.strip().splitlines()[2])
    counts = defaultdict(lambda: defaultdict(int))
    for fields in rows(sys.argv[1], {"added", "removed", "rewired"}):
        counts[("logic stage", fields[3] or "top")][fields[1]] += 1
    for path in sys.argv[2:]:
        for fields in rows(path, {"added", "removed", "resized", "swapped", "moved"}):
            counts[("timing change stage", unit_of(fields[0]))][fields[1]] += 1
    print(".. list-table:: Changed instances by stage and unit")
    print("   :header-rows: 1\n")
    print("   * - Stage")
    print("     - Unit")
    for kind in KINDS:
        print(f"     - {kind.capitalize()}")
    for (stage, unit) in sorted(counts):
        print(f"   * - {stage}")
        print(f"     - {unit}")
        for kind in KINDS:
            print(f"     - {counts[(stage, unit)][kind]}")


if __name__ == "__main__":
    main()
