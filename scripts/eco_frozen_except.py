#!/usr/bin/env python3
"""Writes the except list of the late change's [frozen] table from the stages' own change lists.

usage: scripts/eco_frozen_except.py LOGIC_CHANGES ECO_CHANGES [ECO_CHANGES ...] TOML

LOGIC_CHANGES is the logic stage's list (instance, change, master, unit, pins), and each ECO_CHANGES the
list of one round of the timing change stage (instance, change, before, after). The start cells that the change removes or moves are
what the frozen placement check must not count: the logic stage's removed cells, and the timing change
stage's removed and moved cells, and the fill (FILLER_*), which the logic stage takes out and the finish
stage places again. The line after the marker comment in TOML is replaced; the script
stops on a missing file, an unknown change or a missing marker, and leaves TOML as it was.
"""
import sys
from pathlib import Path

MARKER = "# except: written by scripts/eco_frozen_except.py"
LOGIC = {"added", "rewired", "removed"}
ECO = {"added", "swapped", "resized", "removed", "moved"}
FILL = "FILLER_*"


def rows(path, known, header):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != header:
        raise SystemExit(f"{path}: no header {' '.join(header)}")
    result = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < 3 or fields[1] not in known:
            raise SystemExit(f"{path}:{number}: unparsed line: {line}")
        result.append((fields[0], fields[1]))
    return result


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__.strip().splitlines()[2])
    logic = rows(sys.argv[1], LOGIC, ["instance", "change"])
    eco = [row for path in sys.argv[2:-1] for row in rows(path, ECO, ["instance", "change"])]
    added = {name for name, change in logic + eco if change == "added"}
    names = [FILL]
    for name, change in logic + eco:
        # a cell that the change itself added is no start cell, though legalization may move it
        if change in ("removed", "moved") and name not in added and name not in names:
            names.append(name)
    toml = Path(sys.argv[-1])
    lines = toml.read_text().splitlines()
    marks = [index for index, line in enumerate(lines) if line.startswith(MARKER)]
    if len(marks) != 1 or marks[0] + 1 >= len(lines) or not lines[marks[0] + 1].startswith("except = ["):
        raise SystemExit(f"{toml}: no single '{MARKER}' line followed by an except line")
    lines[marks[0] + 1] = "except = [" + ", ".join(f'"{name}"' for name in names) + "]"
    toml.write_text("\n".join(lines) + "\n")
    removed = sum(1 for _, change in logic + eco if change == "removed")
    print(f"{toml}: the fill and {len(names) - 1} cells under except ({removed} removed rows, "
          f"{sum(1 for _, change in eco if change == 'moved')} moved rows)")


if __name__ == "__main__":
    main()
