#!/usr/bin/env python3
"""Early Liberty view from the late one"""

import argparse
import re
import sys
from pathlib import Path

ARC_EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TABLE_EDGES = {"cell_rise": "rise", "cell_fall": "fall"}


def read_times(path):
    """Earliest and latest clock-to-output time by output, clock pin and edges"""
    times = {}
    for line in Path(path).read_text().splitlines():
        port, clock, clock_edge, output_edge, early, late = line.split()
        times[(port, clock, clock_edge, output_edge)] = (float(early), float(late))
    return times


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib", type=Path, help="late view written by write_timing_model")
    parser.add_argument("times", type=Path, help="clock-to-output times measured with it")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    times = read_times(args.times)
    if not times:
        sys.exit(f"views_early.py: {args.times} holds no clock-to-output time")
    lines = args.lib.read_text().splitlines(keepends=True)

    # Rename the library, and keep the cell and every other group as it is
    # The early view is mapped onto the late one by cell, pin and arc, so
    # both must hold the same arcs.
    match = re.fullmatch(r"library \((\w+)\) \{\n", lines[0])
    if not match:
        sys.exit(f"views_early.py: {args.lib} does not begin with a library group")
    lines[0] = f"library ({match.group(1)}_early) {{\n"

    # Move each clock-to-output delay table by the early time less the late
    # The transition tables stay those of the late path, because the model
    # takes the slew at the output from the driver as it measures the late arc.
    pin = clock = arc = table = None
    used = set()
    shifts = []
    for number, line in enumerate(lines):
        text = line.strip()
        if found := re.match(r'pin\("([^"]+)"\) \{', text):
            pin, clock, arc, table = found.group(1), None, None, None
        elif text == "timing() {":
            clock, arc, table = None, None, None
        elif found := re.match(r'related_pin : "([^"]+)";', text):
            clock = found.group(1)
        elif found := re.match(r"timing_type : (\w+);", text):
            arc = ARC_EDGES.get(found.group(1))
        elif found := re.match(r"(\w+)\(\w+\) \{", text):
            table = TABLE_EDGES.get(found.group(1))
        elif text.startswith("values(") and arc and table:
            key = (pin, clock, arc, table)
            if key not in times:
                sys.exit(f"views_early.py: no measured time for {' '.join(key)}")
            early, late = times[key]
            if early > late + 0.01:
                sys.exit(f"views_early.py: {' '.join(key)} has its earliest time {early} after its latest {late}")
            values = re.fullmatch(r'(\s*values\(")([^"]+)("\);\n)', line)
            shifted = ",".join(f"{float(value) + early - late:.5f}" for value in values.group(2).split(","))
            lines[number] = values.group(1) + shifted + values.group(3)
            used.add(key)
            shifts.append((late - early, key))

    # Every measured time must have found its arc
    unused = sorted(set(times) - used)
    if unused:
        sys.exit(f"views_early.py: {len(unused)} measured times have no arc in {args.lib}, "
                 f"first {' '.join(unused[0])}")
    args.out.write_text("".join(lines))
    largest, key = max(shifts)
    print(f"views_early.py: wrote {args.out}, {len(shifts)} tables moved by up to "
          f"{largest:.1f} ps ({key[0]} {key[3]})")


if __name__ == "__main__":
    main()
