#!/usr/bin/env python3
"""Outlines of the clock gate cells of a placed DEF, for the routed picture."""

import argparse
import re
import sys
from pathlib import Path


def master_sizes(lef_files, pattern):
    sizes = {}
    for lef in lef_files:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1] if re.match(pattern, words[1]) else None
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--masters", default=r"^ICG", help="regular expression of the gate masters")
    arguments = parser.parse_args()

    sizes = master_sizes(arguments.lefs, arguments.masters)
    if not sizes:
        print("clock_gate_cells: no gate master in the LEFs", file=sys.stderr)
        return 2

    units = None
    count = 0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in arguments.def_file.read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
            continue
        match = component.match(line)
        if not match or match.group(2) not in sizes:
            continue
        if units is None:
            print("clock_gate_cells: no UNITS line ahead of the components", file=sys.stderr)
            return 2
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x1 = int(x) / units
        y1 = int(y) / units
        print(f"{name} {x1:.3f} {y1:.3f} {x1 + width:.3f} {y1 + height:.3f}")
        count += 1
    if count == 0:
        print("clock_gate_cells: no placed clock gate in the DEF", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
