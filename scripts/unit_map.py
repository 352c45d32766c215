#!/usr/bin/env python3
# Unit of every placed instance, for the layout picture

import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bank_placement  # noqa: E402
from bank_placement import label_cells, read_settings  # noqa: E402

# Top-level signals that synthesis names registers after, by driving unit
# A register that drives a port or a net between units loses its instance
# path and takes the signal's name, as the fill data register does with
# fill_out_data.
SIGNALS = {
    "disp_ready": "dispatch",
    "flag_q_valid": "wakeup",
    "flag_q_result": "wakeup",
    "fill_out_data": "fill",
    "fill_out_ctrl": "fill",
    "ring_out_valid": "control",
    "ring_out_write": "control",
    "ring_out_ack": "control",
    "ring_out_addr": "control",
    "ring_out_data": "control",
    "ring_req": "control",
    "ring_req_write": "control",
    "ring_req_addr": "control",
    "ring_req_wdata": "control",
    "core_ack": "control",
    "core_rdata": "control",
    "core_error": "control",
    "sensor_trim": "control",
    "sensor_enable": "control",
    "throttle_enable": "control",
}

# Issue outputs, concatenated by bank from bank 0 up
BANK_SIGNALS = ("iss_valid", "iss_payload", "iss_entry")

SIGNAL = re.compile(r"^([A-Za-z_]\w*)(?:\\?\[(\d+)\\?\])?(?:\$|$)")
REGISTER = re.compile(r"\$_")


def signal_units(block, banks):
    # Size each issue output's bank slice from the block's own ports
    widths = {}
    for bterm in block.getBTerms():
        match = SIGNAL.match(bterm.getName())
        if match and match.group(1) in BANK_SIGNALS:
            widths[match.group(1)] = widths.get(match.group(1), 0) + 1
    for signal in BANK_SIGNALS:
        if widths.get(signal, 0) % banks:
            sys.exit(f"unit_map: {signal} has {widths[signal]} bits, not a multiple of {banks} banks")
    named_unit = bank_placement.unit_of

    def unit_of(name):
        unit = named_unit(name)
        if unit:
            return unit
        match = SIGNAL.match(name)
        if not match:
            return None
        signal, bit = match.groups()
        if signal in widths and bit is not None:
            return f"bank{int(bit) // (widths[signal] // banks)}"
        return SIGNALS.get(signal)

    return unit_of


def main():
    parser = argparse.ArgumentParser(description="Unit of every placed instance")
    parser.add_argument("database", help="placed or routed .odb")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True, help="map to write, one instance a line")
    args = parser.parse_args()

    for path in (args.database, args.settings):
        if not Path(path).is_file():
            sys.exit(f"unit_map: {path} is missing")
    get = read_settings(args.settings)
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        sys.exit(f"unit_map: cannot read {args.database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"unit_map: read {args.database}, {len(block.getInsts())} instances", flush=True)

    # Label the cells, with the signal names added to the naming rule
    # label_cells looks each name up through bank_placement.unit_of, so the
    # wider rule replaces it for this run only. The bank placement check keeps
    # its own rule, and its recorded figures stay as they are.
    unit_of = signal_units(block, int(get("banks")))
    bank_placement.unit_of = unit_of
    cells, label = label_cells(block)
    macro_master = get("macro_master")
    sensor_name = get("sensor_instance")

    # Count the registers named after a signal that no table knows
    unknown = sorted(inst.getName() for inst in cells
                     if REGISTER.search(inst.getName()) and unit_of(inst.getName()) is None)
    print(f"unit_map: {len(unknown)} registers named after a signal of no known unit"
          + (f", first {unknown[0]}" if unknown else ""), flush=True)

    # Write the die, then every macro, the sensor and each standard cell by unit
    lines = []
    die = block.getDieArea()
    lines.append(("die", die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getName() == sensor_name:
            unit = "sensor"
        elif inst.getMaster().getName() == macro_master:
            unit = "macro"
        else:
            continue
        lines.append((unit, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in cells:
        if inst.getMaster().getName().startswith(("FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        lines.append((label.get(inst.getName(), "shared"), box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# Unit map of {args.database}, written by scripts/unit_map.py\n")
        handle.write("# unit x1 y1 x2 y2 (um)\n")
        for unit, x1, y1, x2, y2 in lines:
            handle.write(f"{unit} {x1 / dbu:.3f} {y1 / dbu:.3f} {x2 / dbu:.3f} {y2 / dbu:.3f}\n")
    print(f"unit_map: wrote {len(lines)} boxes to {args.out}", flush=True)


if __name__ == "__main__":
    main()
