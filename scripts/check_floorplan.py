#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

import odb
import openroad

# Targets of the specification
UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
SENSOR_HALO = 2.0
SENSOR_BLOCKED = ["M1", "M2", "M3", "M4"]
SENSOR_OFFSET = 20.0
MACRO_CHANNEL = 3.0
BANKS = 6
RAMS_PER_BANK = 3
CORE_CHAINS = 15
RING_CHAINS = 1
SIGNAL_LAYERS = ("M2", "M7")
LAYERS_NORTH_SOUTH = {"M5", "M7"}
LAYERS_EAST_WEST = {"M4", "M6"}

failures = 0


def report(passed, item, figure):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {figure}", flush=True)


def read_settings(path):
    # The design keeps a pointer to the technology, which must outlive it
    tech = openroad.Tech()
    design = openroad.Design(tech)
    read_settings.keep = (tech, design)

    # evalTclString returns an error's message as if it were a result
    def evaluate(command):
        status = design.evalTclString(f"catch {{{command}}} ::check_result")
        result = design.evalTclString("set ::check_result")
        if status != "0":
            raise RuntimeError(f"{path}: {result}")
        return result

    evaluate(f"source {{{path}}}")

    def get(name):
        return evaluate(f"set {name}")

    def number(name):
        return float(get(name))

    def array(name):
        words = evaluate(
            f"concat {{*}}[lmap {{key value}} [array get {name}] {{concat $key $value}}]").split()
        return {words[i]: (words[i + 1], words[i + 2]) for i in range(0, len(words), 3)}

    return get, number, array


def open_db(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db, db.getChip().getBlock()


def area(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def covers(box, x1, y1, x2, y2):
    return box.xMin() <= x1 and box.yMin() <= y1 and box.xMax() >= x2 and box.yMax() >= y2


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            break
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            break
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
        elif master.startswith("BUF") or master.startswith("INV"):
            net = driver.findITerm("A").getNet()
        else:
            break
    return None


def check_utilization(scan):
    # Cells after scan replacement, before placement adds any, taps aside
    _, block = open_db(scan)
    dbu = block.getDbUnitsPerMicron()
    used = sum(area(inst.getBBox(), dbu) for inst in block.getInsts()
               if inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP"))
    core = area(block.getCoreArea(), dbu)
    utilization = 100.0 * used / core
    report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           "utilization at the start of placement",
           f"{utilization:.2f}% of {core:.0f} um2, target {UTILIZATION:.0f}%")
    die = block.getDieArea()
    width = die.xMax() - die.xMin()
    height = die.yMax() - die.yMin()
    report(abs(width / height - 1.6) <= 0.005, "outline aspect", f"{width / height:.4f}, target 1.6")


def check_sensor(get, number, block):
    dbu = block.getDbUnitsPerMicron()
    sensor = block.findInst(get("sensor_instance"))
    if sensor is None:
        report(False, "sensor", f"no instance {get('sensor_instance')}")
        return
    box = sensor.getBBox()
    halo = int(round(SENSOR_HALO * dbu))
    x1, y1, x2, y2 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo

    report(number("sensor_halo") >= SENSOR_HALO, "sensor halo setting",
           f"{number('sensor_halo'):.2f} um, target {SENSOR_HALO:.2f} um")
    intruders = [inst.getName() for inst in block.getInsts()
                 if inst != sensor and overlaps(inst.getBBox(), x1, y1, x2, y2)]
    report(not intruders, "sensor halo free of cells",
           f"{len(intruders)} cells within {SENSOR_HALO:.1f} um" + (f", first {intruders[0]}" if intruders else ""))

    blocked = {layer: False for layer in SENSOR_BLOCKED}
    for obstruction in block.getObstructions():
        obox = obstruction.getBBox()
        layer = obox.getTechLayer()
        if layer is not None and layer.getName() in blocked and covers(obox, x1, y1, x2, y2):
            blocked[layer.getName()] = True
    missing = [layer for layer, found in blocked.items() if not found]
    report(not missing, "sensor routing blockage",
           "M1 to M4 cover the sensor and its halo" if not missing else f"missing on {', '.join(missing)}")

    straps = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "M5":
                    continue
                if wire.getWireShapeType() == "STRIPE" and overlaps(wire, x1, y1, x2, y2):
                    straps += 1
    report(straps == 0, "M5 straps stop at the sensor halo", f"{straps} M5 straps over it")

    # Centre of the wakeup matrices: the placed matrix registers of all banks
    pattern = get("matrix_registers")
    xs = []
    ys = []
    for inst in block.getInsts():
        if fnmatch.fnmatchcase(inst.getName(), pattern):
            ibox = inst.getBBox()
            xs.append((ibox.xMin() + ibox.xMax()) / 2)
            ys.append((ibox.yMin() + ibox.yMax()) / 2)
    if not xs:
        report(False, "sensor near the matrices", f"no register matches {pattern}")
        return
    cx = sum(xs) / len(xs)
    cy = sum(ys) / len(ys)
    sx = (box.xMin() + box.xMax()) / 2
    sy = (box.yMin() + box.yMax()) / 2
    distance = math.hypot(sx - cx, sy - cy) / dbu
    report(distance <= SENSOR_OFFSET, "sensor near the matrices",
           f"{distance:.1f} um from the centre of {len(xs)} matrix registers, target {SENSOR_OFFSET:.0f} um")


def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        boxes.extend(bpin.getBoxes())
    return boxes


def check_pins(get, number, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    column = (core.xMax() - core.xMin()) / BANKS
    middle = (core.xMin() + core.xMax()) / 2
    window = number("south_middle_window") * dbu / 2
    fill_high = core.yMax() - number("dispatch_band_height") * dbu
    fill_low = fill_high - number("fill_band_height") * dbu

    def edge_of(box):
        if box.yMax() >= die.yMax():
            return "north"
        if box.yMin() <= die.yMin():
            return "south"
        if box.xMin() <= die.xMin():
            return "west"
        if box.xMax() >= die.xMax():
            return "east"
        return "inside"

    places = {}
    for bterm in block.getBTerms():
        boxes = pin_boxes(bterm)
        if not boxes:
            places[bterm.getName()] = None
            continue
        box = boxes[0]
        places[bterm.getName()] = (edge_of(box), box.getTechLayer().getName(),
                                   (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    def rule(item, patterns, test):
        names = [name for name in places if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        wrong = [name for name in names if places[name] is None or not test(name, *places[name])]
        report(names and not wrong, item,
               f"{len(names) - len(wrong)} of {len(names)} pins" + (f", first wrong {wrong[0]}" if wrong else ""))

    north = lambda name, edge, layer, x, y: edge == "north" and layer in LAYERS_NORTH_SOUTH
    rule("rename pins on the north edge", ["disp_*", "core_clk", "core_rst_n"], north)
    rule("core_clk at the middle of the north edge", ["core_clk"],
         lambda name, edge, layer, x, y: north(name, edge, layer, x, y) and abs(x - middle) <= dbu)

    def issue(name, edge, layer, x, y):
        match = re.match(r"(iss_\w+)\[(\d+)\]$", name)
        width = {"iss_valid": 1, "iss_entry": 6}.get(match.group(1), 138) if match else 0
        if not match or edge != "south" or layer not in LAYERS_NORTH_SOUTH:
            return False
        bank = int(match.group(2)) // width
        return core.xMin() + bank * column <= x <= core.xMin() + (bank + 1) * column

    rule("issue pins on the south edge under their banks", ["iss_*"], issue)
    rule("flags and completion pins at mid-width of the south edge", ["flag_*", "ldc_*"],
         lambda name, edge, layer, x, y: edge == "south" and layer in LAYERS_NORTH_SOUTH
         and abs(x - middle) <= window)

    def fill_in(name, edge, layer, x, y):
        return edge == "west" and layer in LAYERS_EAST_WEST and fill_low <= y <= fill_high

    def fill_out(name, edge, layer, x, y):
        partner = places.get(name.replace("fill_out_", "fill_in_"))
        return (edge == "east" and layer in LAYERS_EAST_WEST and partner is not None
                and abs(partner[3] - y) <= dbu // 100)

    rule("fill inputs on the west edge in the fill band", ["fill_in_*"], fill_in)
    rule("fill outputs on the east edge at the height of their inputs", ["fill_out_*"], fill_out)
    rule("ring and test pins on the east edge", ["ring_*", "scan_*", "test_mode"],
         lambda name, edge, layer, x, y: edge == "east" and layer in LAYERS_EAST_WEST)


def check_macros(get, number, block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    column = (core.xMax() - core.xMin()) / BANKS
    channel = int(round(MACRO_CHANNEL * dbu))
    low = core.yMin() + number("issue_band_top") * dbu
    high = core.yMin() + number("macro_band_top") * dbu
    master_name = get("macro_master")
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    # Pins of the master, west or east in its own coordinates
    master = macros[0].getMaster() if macros else None
    west = 0
    east = 0
    if master is not None:
        for mterm in master.getMTerms():
            if mterm.getSigType() == "SIGNAL":
                mbox = mterm.getBBox()
                if mbox.xMin() + mbox.xMax() < master.getWidth():
                    west += 1
                else:
                    east += 1
    facing_west = {"R0", "MX"} if west >= east else {"MY", "R180"}

    wrong_side = []
    blocked_channel = []
    for inst in macros:
        box = inst.getBBox()
        if inst.getOrient() not in facing_west:
            wrong_side.append(inst.getName())
            continue
        x1, y1, x2, y2 = box.xMin() - channel, box.yMin(), box.xMin(), box.yMax()
        if x1 < core.xMin() or any(other != inst and overlaps(other.getBBox(), x1, y1, x2, y2) for other in blocks):
            blocked_channel.append(inst.getName())
    report(macros and not wrong_side, "payload macro pins face west",
           f"{len(macros) - len(wrong_side)} of {len(macros)} macros" + (f", first wrong {wrong_side[0]}" if wrong_side else ""))
    report(macros and not blocked_channel, "pin channels free",
           f"{len(macros) - len(blocked_channel)} of {len(macros)} channels of {MACRO_CHANNEL:.0f} um"
           + (f", first blocked {blocked_channel[0]}" if blocked_channel else ""))

    per_bank = {bank: 0 for bank in range(BANKS)}
    misplaced = []
    for inst in macros:
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
        box = inst.getBBox()
        if match is None:
            misplaced.append(inst.getName())
            continue
        bank = int(match.group(1))
        inside = (core.xMin() + bank * column <= box.xMin() - channel and box.xMax() <= core.xMin() + (bank + 1) * column
                  and low <= box.yMin() and box.yMax() <= high)
        if inside and bank in per_bank:
            per_bank[bank] += 1
        else:
            misplaced.append(inst.getName())
    counts = " ".join(str(per_bank[bank]) for bank in range(BANKS))
    report(not misplaced and all(count == RAMS_PER_BANK for count in per_bank.values()),
           "three macros under each bank in the south macro band",
           f"per bank {counts}" + (f", first misplaced {misplaced[0]}" if misplaced else ""))
    placed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for inst in blocks)
    report(placed, "macros and sensor fixed", f"{len(blocks)} blocks")


def check_chains(get, array, block, chains_dir):
    files = sorted(Path(chains_dir).glob("chain_*.txt"))
    report(len(files) == CORE_CHAINS + RING_CHAINS, "scan chain count",
           f"{len(files)} chains, target {CORE_CHAINS + RING_CHAINS}")
    ranges = array("chain_clock")
    clock_of = {}
    for clock, (first, last) in ranges.items():
        for chain in range(int(first), int(last) + 1):
            clock_of[chain] = clock
    first_stage = get("synchronizer_first_stage")

    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    lengths = {}
    mixed = []
    broken = []
    bad_end = []
    for path in files:
        chain = int(re.search(r"(\d+)", path.stem).group(1))
        names = [line.split()[1] for line in path.read_text().splitlines() if line and not line.startswith("#")]
        lengths[chain] = len(names)
        seen.update(names)
        expected = clock_of.get(chain)
        net = block.findBTerm(f"scan_in[{chain}]")
        net = net.getNet() if net is not None else None
        for name in names:
            inst = block.findInst(name)
            if inst is None or clock_root(inst) != expected:
                mixed.append(f"{chain}:{name}")
                continue
            if inst.findITerm("SI").getNet() != net or net is None:
                broken.append(f"{chain}:{name}")
            net = inst.findITerm("QN").getNet()
        out = block.findBTerm(f"scan_out[{chain}]")
        if out is None or out.getNet() != net:
            broken.append(f"{chain}:scan_out")
        if names and fnmatch.fnmatchcase(names[-1], first_stage):
            bad_end.append(str(chain))

    ring = [chain for chain, clock in clock_of.items() if clock == "ring_clk"]
    report(len(ring) == RING_CHAINS and not mixed, "chains keep to one clock, the ring chain to ring_clk",
           f"{len(mixed)} flops on a foreign clock" + (f", first {mixed[0]}" if mixed else ""))
    report(not broken, "chains connected from scan_in to scan_out",
           f"{len(broken)} breaks" + (f", first {broken[0]}" if broken else ""))
    missing = scan_flops - seen
    report(not missing and len(seen) == sum(lengths.values()), "every scan flop in exactly one chain",
           f"{len(seen)} of {len(scan_flops)} flops")
    core_lengths = [length for chain, length in lengths.items() if clock_of.get(chain) == "core_clk"]
    spread = max(core_lengths) - min(core_lengths) if core_lengths else -1
    report(0 <= spread <= 1, "core chains balanced",
           f"{min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops")
    report(not bad_end, "no chain ends on a synchronizer first stage",
           "none" if not bad_end else f"chains {', '.join(bad_end)}")


def check_sources(get, block, config):
    dbu = block.getDbUnitsPerMicron()
    sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    straps = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M9":
                    straps.setdefault(net.getName(), []).append(wire)
    sensor = block.findInst(get("sensor_instance"))
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == get("macro_master")]
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        off = []
        over_sensor = 0
        over_macros = 0
        for layer, x, y in points:
            px = int(round(x * dbu))
            py = int(round(y * dbu))
            if layer != "M9" or not any(w.xMin() <= px <= w.xMax() and w.yMin() <= py <= w.yMax()
                                        for w in straps.get(net, [])):
                off.append(f"({x}, {y})")
            if sensor is not None and overlaps(sensor.getBBox(), px, py, px + 1, py + 1):
                over_sensor += 1
            if any(overlaps(inst.getBBox(), px, py, px + 1, py + 1) for inst in macros):
                over_macros += 1
        report(points and not off and over_sensor and over_macros, f"{net} feed points on its M9 straps",
               f"{len(points) - len(off)} of {len(points)}, {over_sensor} over the sensor, {over_macros} over macros"
               + (f", first off {off[0]}" if off else ""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--signoff", default="signoff/issue_scheduler.toml")
    args = parser.parse_args()

    for path in (args.settings, args.scan, args.placed, args.signoff):
        if not Path(path).is_file():
            print(f"FAIL  input: {path} is missing")
            sys.exit(1)

    print(f"check_floorplan: settings {args.settings}, placement {args.placed}", flush=True)
    get, number, array = read_settings(args.settings)
    low, high = get("min_routing_layer"), get("max_routing_layer")
    report((low, high) == SIGNAL_LAYERS, "signal routing layers",
           f"{low} to {high}, target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

    check_utilization(args.scan)
    _, block = open_db(args.placed)
    check_sensor(get, number, block)
    check_pins(get, number, block)
    check_macros(get, number, block)
    check_chains(get, array, block, args.chains)
    check_sources(get, block, args.signoff)

    print(f"check_floorplan: {failures} failures", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
