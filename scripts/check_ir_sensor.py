#!/usr/bin/env python3
# Static IR drop at the sensor's supply pins

import argparse
import csv
import math
import sys
from pathlib import Path

# Limits of the specification, as shares of the typical supply
SENSOR_LIMIT = 1.0
RAIL_LIMIT = 3.0
SUPPLY = 0.7

COLUMNS = ("Instance", "Terminal", "X location", "Y location", "Voltage")

failures = 0


def report(passed, item, figure):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {figure}", flush=True)


def finish():
    print(f"check_ir_sensor: {'FAIL' if failures else 'PASS'}", flush=True)
    sys.exit(1 if failures else 0)


def read_voltages(path):
    """Rows of one net's voltage file as (instance, terminal, x, y, volts), or None when it can't be read."""
    if not path.is_file():
        report(False, "input", f"{path} is missing")
        return None
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            report(False, "input", f"{path} has no column {missing[0]}")
            return None
        rows = []
        for line, row in enumerate(reader, start=2):
            try:
                values = [float(row[column]) for column in COLUMNS[2:]]
            except (TypeError, ValueError):
                report(False, "input", f"{path} line {line} is not understood: {row}")
                return None
            if not all(math.isfinite(value) for value in values):
                report(False, "input", f"{path} line {line} holds a value that is not finite")
                return None
            rows.append((row["Instance"].replace("\\", ""), row["Terminal"], *values))
    print(f"check_ir_sensor: read {path}, {len(rows)} pins", flush=True)
    if not rows:
        report(False, "input", f"{path} holds no pins")
        return None
    return rows


def main():
    parser = argparse.ArgumentParser(description="Static IR drop at the sensor's supply pins")
    parser.add_argument("folder", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--sensor", default="u_sensor")
    args = parser.parse_args()

    folder = Path(args.folder)
    power = read_voltages(folder / "VDD.voltage.csv")
    ground = read_voltages(folder / "VSS.voltage.csv")
    if power is None or ground is None:
        finish()

    # A voltage beyond its rail means that the file was solved at another supply
    high = max(row[4] for row in power)
    low = min(row[4] for row in ground)
    report(high <= SUPPLY + 1e-6 and low >= -1e-6, "voltages within the rails",
           f"VDD at most {high:.6f} V against {SUPPLY} V, VSS at least {low:.6f} V against 0 V")

    # Worst drop of each rail
    worst_power = min(power, key=lambda row: row[4])
    worst_ground = max(ground, key=lambda row: row[4])
    rails = (("VDD worst drop", worst_power, SUPPLY - worst_power[4]),
             ("VSS worst rise", worst_ground, worst_ground[4]))
    for item, row, volts in rails:
        share = 100.0 * volts / SUPPLY
        report(share <= RAIL_LIMIT, item,
               f"{volts * 1e3:.2f} mV ({share:.3f}%) at {row[0]}/{row[1]} ({row[2]:g}, {row[3]:g}), "
               f"limit {RAIL_LIMIT:.0f}% ({RAIL_LIMIT * SUPPLY * 10:.0f} mV)")

    # Sensor pins, the worst of each if the solver gave several
    sensor_power = [row for row in power if row[0] == args.sensor and row[1] == "VDD"]
    sensor_ground = [row for row in ground if row[0] == args.sensor and row[1] == "VSS"]
    print(f"check_ir_sensor: {len(sensor_power)} VDD and {len(sensor_ground)} VSS pins of {args.sensor}", flush=True)
    if not sensor_power or not sensor_ground:
        report(False, f"{args.sensor} supply pins", "not found in the voltage files")
        finish()
    drop = SUPPLY - min(row[4] for row in sensor_power)
    rise = max(row[4] for row in sensor_ground)
    print(f"check_ir_sensor: {args.sensor} VDD drop {drop * 1e3:.3f} mV, VSS rise {rise * 1e3:.3f} mV", flush=True)
    total = drop + rise
    share = 100.0 * total / SUPPLY
    report(share <= SENSOR_LIMIT, f"{args.sensor} VDD drop plus VSS rise",
           f"{total * 1e3:.3f} mV ({share:.3f}%), limit {SENSOR_LIMIT:.0f}% ({SENSOR_LIMIT * SUPPLY * 10:.0f} mV)")
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        report(False, "run", f"{type(error).__name__}: {error}")
        finish()
