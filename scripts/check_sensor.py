#!/usr/bin/env python3
# Sensor placement, halo and routing keep-out

import argparse
import fnmatch
import math
import sys
from pathlib import Path

import odb
import openroad

# Targets of the specification
SENSOR_OFFSET = 20.0
SENSOR_HALO = 2.0
BLOCKED_LAYERS = {"M1", "M2", "M3", "M4"}

failures = 0


def report(passed, item, figure):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {figure}", flush=True)


def finish():
    print(f"check_sensor: {'FAIL' if failures else 'PASS'}", flush=True)
    sys.exit(1 if failures else 0)


def read_settings(path):
    # The design keeps a pointer to the technology, which must outlive it
    tech = openroad.Tech()
    design = openroad.Design(tech)
    read_settings.keep = (tech, design)

    # evalTclString returns an error's message as if it were a result
    def evaluate(command):
        status = design.evalTclString(f"catch {{{command}}} ::script_result")
        result = design.evalTclString("set ::script_result")
        if status != "0":
            raise RuntimeError(f"{path}: {result}")
        return result

    evaluate(f"source {{{path}}}")
    return lambda name: evaluate(f"set {name}")


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def check_distance(block, sensor, pattern):
    dbu = block.getDbUnitsPerMicron()
    xs = []
    ys = []
    for inst in block.getInsts():
        if fnmatch.fnmatchcase(inst.getName(), pattern):
            box = inst.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2)
            ys.append((box.yMin() + box.yMax()) / 2)
    print(f"check_sensor: {len(xs)} matrix registers match {pattern}", flush=True)
    if not xs:
        report(False, "sensor near the matrices", f"no register matches {pattern}")
        return
    box = sensor.getBBox()
    cx = sum(xs) / len(xs)
    cy = sum(ys) / len(ys)
    sx = (box.xMin() + box.xMax()) / 2
    sy = (box.yMin() + box.yMax()) / 2
    distance = math.hypot(sx - cx, sy - cy) / dbu
    report(distance <= SENSOR_OFFSET, "sensor near the matrices",
           f"{distance:.2f} um from their centre ({cx / dbu:.2f}, {cy / dbu:.2f}), limit {SENSOR_OFFSET:.0f} um")


def check_cells(block, sensor, halo):
    # Taps, fill and decap count like any other cell
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst != sensor and overlaps(inst.getBBox(), *halo)]
    report(not intruders, "sensor halo free of cells",
           f"{len(intruders)} cells within {SENSOR_HALO:.1f} um, limit 0"
           + (f", first {intruders[0]}" if intruders else ""))


def check_wires(block, halo):
    wired = 0
    crossing = []
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                layer = piece.layer
                # A via counts on its lower layer, so V4 counts on M4
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layer = via.getBottomLayer()
                if layer.getName() in BLOCKED_LAYERS and overlaps(shape, *halo):
                    crossing.append(f"{net.getName()} on {layer.getName()}")
    print(f"check_sensor: {wired} signal and clock nets have wires", flush=True)
    if wired == 0:
        report(False, "no signal routing below M5 over the sensor and halo", "no routing in this database")
        return
    report(not crossing, "no signal routing below M5 over the sensor and halo",
           f"{len(crossing)} wires or vias on M1 to M4, limit 0" + (f", first {crossing[0]}" if crossing else ""))


def main():
    parser = argparse.ArgumentParser(description="Sensor placement, halo and routing keep-out")
    parser.add_argument("database", help="placed or routed .odb")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    for path in (args.database, args.settings):
        if not Path(path).is_file():
            report(False, "input", f"{path} is missing")
            finish()
    get = read_settings(args.settings)
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        report(False, "input", f"cannot read {args.database}")
        finish()
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"check_sensor: read {args.database}, {len(block.getInsts())} instances, "
          f"{len(block.getNets())} nets; settings {args.settings}", flush=True)

    # Find the sensor and grow its box by the halo
    name = get("sensor_instance")
    sensor = block.findInst(name)
    if sensor is None or sensor.getMaster().getName() != get("sensor_master"):
        report(False, "sensor", f"no instance {name} of {get('sensor_master')}")
        finish()
    box = sensor.getBBox()
    margin = int(round(SENSOR_HALO * dbu))
    halo = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    print(f"check_sensor: {name} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) to "
          f"({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f}), {sensor.getPlacementStatus()}", flush=True)

    check_distance(block, sensor, get("matrix_registers"))
    check_cells(block, sensor, halo)
    check_wires(block, halo)
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        report(False, "run", f"{type(error).__name__}: {error}")
        finish()
