#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import collections
import sys
from pathlib import Path

import odb

# Leakage limit of the specification
SLVT_LIMIT = 28.0

# Masters by threshold flavour, from the suffix of their names
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Classes left out of the count
LEFT_OUT = {
    "CORE_WELLTAP": "taps",
    "CORE_SPACER": "fill and decap",
    "ENDCAP": "end caps",
}

failures = 0


def report(passed, item, figure):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {figure}", flush=True)


def finish():
    print(f"check_slvt: {'FAIL' if failures else 'PASS'}", flush=True)
    sys.exit(1 if failures else 0)


def flavour(master):
    suffix = master.getName().rsplit("_", 1)[-1]
    return FLAVOURS.get(suffix, "unknown")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("database", help="placed or routed .odb")
    args = parser.parse_args()

    if not Path(args.database).is_file():
        report(False, "input", f"{args.database} is missing")
        finish()
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        report(False, "input", f"cannot read {args.database}")
        finish()
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"check_slvt: read {args.database}, {len(block.getInsts())} instances", flush=True)

    # Sort the instances
    counts = collections.Counter()
    areas = collections.Counter()
    skipped = collections.Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            skipped[f"blocks ({master.getName()})"] += 1
            continue
        kind = master.getType()
        if kind in LEFT_OUT or kind.startswith("ENDCAP"):
            skipped[LEFT_OUT.get(kind, "end caps")] += 1
            continue
        name = flavour(master)
        if name == "unknown":
            unknown.append(master.getName())
        counts[name] += 1
        areas[name] += master.getWidth() * master.getHeight() / dbu / dbu

    for what, count in sorted(skipped.items()):
        print(f"check_slvt: left out {count} {what}", flush=True)
    cells = sum(counts.values())
    area = sum(areas.values())
    print(f"check_slvt: counted {cells} standard cells of {area:.1f} um2", flush=True)
    if cells == 0:
        report(False, "standard cells", "none found")
        finish()
    report(not unknown, "threshold flavour of every cell",
           f"{len(unknown)} cells of no known flavour" + (f", first {unknown[0]}" if unknown else ""))

    # Print every flavour, then judge SLVT
    for name in ("LVT", "SLVT", "RVT"):
        if counts[name] or name != "RVT":
            print(f"check_slvt: {name} {counts[name]} cells ({100.0 * counts[name] / cells:.2f}%), "
                  f"{areas[name]:.1f} um2 ({100.0 * areas[name] / area:.2f}% of cell area)", flush=True)
    share = 100.0 * counts["SLVT"] / cells
    report(share <= SLVT_LIMIT, "SLVT share of cells",
           f"{share:.2f}% ({counts['SLVT']} of {cells}), limit {SLVT_LIMIT:.0f}%")
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        report(False, "run", f"{type(error).__name__}: {error}")
        finish()
