#!/usr/bin/env python3
"""Slack shift per endpoint class between two timing runs."""
import argparse
import re
import statistics
import sys

LINE = re.compile(r"^(\S+)(?:\s+\([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*(?:\((?:MET|VIOLATED)\))?\s*$")


def read_ends(path):
    ends = {}
    with open(path) as report:
        for line in report:
            match = LINE.match(line.strip())
            if match:
                ends[match.group(1)] = float(match.group(4))
    if not ends:
        sys.exit(f"endpoint_shift: no endpoints read from {path}")
    return ends


def endpoint_class(name):
    pin = name.rsplit("/", 1)[-1]
    pin = re.sub(r"\[\d+\]$", "", pin)
    if "/" not in name:
        return "output port"
    if pin in ("wdata_in", "wmask_in", "waddr_in", "wen_in"):
        return f"payload macro {pin}"
    if pin in ("raddr_in", "ren_in"):
        return f"payload macro {pin}"
    return f"cell pin {pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="prefix of the estimated run's .setup and .hold")
    parser.add_argument("after", help="prefix of the extracted run's .setup and .hold")
    parser.add_argument("--worst", type=int, default=200, help="endpoints of each check counted as worst")
    args = parser.parse_args()

    for check in ("setup", "hold"):
        before = read_ends(f"{args.before}.{check}")
        after = read_ends(f"{args.after}.{check}")
        common = sorted(set(before) & set(after), key=lambda name: before[name])
        print(f"endpoint_shift: {check}: {len(before)} and {len(after)} endpoints, {len(common)} in both")
        worst = set(common[: args.worst])
        classes = {}
        for name in common:
            classes.setdefault(endpoint_class(name), []).append(name)
        print(f"{check:5s} {'class':32s} {'ends':>6s} {'mean':>7s} {'min':>7s} {'worst-mean':>10s} {'worst-min':>9s} {'n':>4s}")
        for label, names in sorted(classes.items()):
            shifts = [after[name] - before[name] for name in names]
            worst_shifts = [after[name] - before[name] for name in names if name in worst]
            worst_mean = f"{statistics.mean(worst_shifts):10.1f}" if worst_shifts else f"{'-':>10s}"
            worst_min = f"{min(worst_shifts):9.1f}" if worst_shifts else f"{'-':>9s}"
            print(f"{check:5s} {label:32s} {len(names):6d} {statistics.mean(shifts):7.1f} {min(shifts):7.1f} "
                  f"{worst_mean} {worst_min} {len(worst_shifts):4d}")


if __name__ == "__main__":
    main()
