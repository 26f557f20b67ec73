#!/usr/bin/env python3
"""Size of a netlist against another, from the cell tables that synthesis
writes (mha.cells.txt): cells, cell area and registers before and after.

The table's rows must add up to its total line, in cells and in area; a row
that does not parse, a missing total or a sum that differs ends in status 1.
"""
import argparse
import re
import sys

ROW = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)\s*$")
TOTAL = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+cells\s*$")
# Sequential cells of the kit's libraries, and the clock-gate cell
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


def read_table(path):
    """Rows of the first cell table: {name: (count, area)}, and its total."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    total = None
    rows = {}
    start = None
    for number, line in enumerate(lines):
        match = TOTAL.match(line)
        if match:
            total = (int(match.group(1)), float(match.group(2)))
            start = number + 1
            break
    if total is None:
        raise ValueError(f"{path}: no total line of cells")
    for number in range(start, len(lines)):
        line = lines[number]
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            raise ValueError(f"{path}:{number + 1}: row not understood: {line.strip()}")
        name = match.group(3)
        if name in rows:
            raise ValueError(f"{path}:{number + 1}: cell {name} listed twice")
        rows[name] = (int(match.group(1)), float(match.group(2)))
    count = sum(row[0] for row in rows.values())
    area = sum(row[1] for row in rows.values())
    if count != total[0]:
        raise ValueError(f"{path}: rows add up to {count} cells, the total says {total[0]}")
    if abs(area - total[1]) > 0.01 * max(1, len(rows)):
        raise ValueError(f"{path}: rows add up to {area:.3f} um2, the total says {total[1]:.3f}")
    return rows, total


def summary(rows):
    registers = sum(count for name, (count, _) in rows.items() if REGISTER.match(name))
    cells = sum(count for count, _ in rows.values())
    area = sum(area for _, area in rows.values())
    return cells, area, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    try:
        before = summary(read_table(args.before)[0])
        after = summary(read_table(args.after)[0])
    except (OSError, ValueError) as error:
        print(f"netlist-size: FAIL ({error})")
        return 1
    print(f"netlist-size: before {args.before}, after {args.after}")
    for label, index, form in (("cells", 0, "{:d}"), ("cell area um2", 1, "{:.1f}"), ("registers", 2, "{:d}")):
        old, new = before[index], after[index]
        print(f"{label:14s} {form.format(old):>12s} {form.format(new):>12s} {'+' if new >= old else ''}{form.format(new - old)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
