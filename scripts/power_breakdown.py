#!/usr/bin/env python3
# Power and cell breakdown by group

import argparse
import collections
import json
import re
import sys
from pathlib import Path

import odb

# Name prefixes of the cells that the flow inserts
CLOCK_PREFIXES = ("clkbuf", "clkload", "read_clock_delay", "cts")
HOLD_PREFIXES = ("hold",)
PORT_PREFIXES = ("input", "output")
REPAIR_PREFIXES = ("place", "rebuffer", "split", "wire", "max_length", "max_cap", "fanout", "load_slew", "gate_clone", "clone")

GROUPS = [
    "clock tree and clock gates",
    "registers",
    "combinational logic",
    "hold buffers",
    "repair buffers",
    "port buffers",
    "payload macros",
    "sensor",
]
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def fail(message):
    print(f"power_breakdown: FAIL: {message}", flush=True)
    sys.exit(1)


def is_buffer(master_name):
    return re.match(r"(BUF|HB|INV|CKINV)", master_name) is not None


def kind_of(master_name):
    """Cell kind without drive strength and flavour, for example NAND2 or SDFH."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", master_name)
    return re.sub(r"(x\d+p?\d*f?|xp\d+)$", "", base)


def group_of(inst, master_name, clock_outputs):
    name = inst.getName()
    if inst.getMaster().isBlock():
        return "sensor" if master_name == "droop_sensor" else "payload macros"
    if master_name.startswith("ICG") or name.startswith(CLOCK_PREFIXES) or clock_outputs:
        return "clock tree and clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master_name):
        return "registers"
    if is_buffer(master_name):
        if name.startswith(HOLD_PREFIXES):
            return "hold buffers"
        if name.startswith(PORT_PREFIXES):
            return "port buffers"
        if name.startswith(REPAIR_PREFIXES):
            return "repair buffers"
    return "combinational logic"


def drivers_back(iterm_net, groups):
    """Follow a net back through inserted buffers; returns 'port' or the group of the first other driver."""
    net = iterm_net
    for _ in range(64):
        if net is None:
            return "none"
        if net.getBTerms():
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return "port"
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return "none"
        group = groups.get(driver.getName())
        if group not in ("hold buffers", "port buffers", "repair buffers"):
            return group
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if not inputs:
            return "none"
        net = inputs[0].getNet()
    return "none"


def loads_ahead(net, groups, seen=None):
    """Pins that a net reaches through inserted buffers, as (instance, pin) names."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if groups.get(inst.getName()) in ("hold buffers", "port buffers", "repair buffers"):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    found += loads_ahead(output.getNet(), groups)
        else:
            found.append((inst, iterm.getMTerm().getName()))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append((None, bterm.getName()))
    return found


def clock_source(inst):
    """Follow a register's clock back through buffers; returns 'gate', 'port' or 'none'."""
    clock = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "CLK"]
    net = clock[0].getNet() if clock else None
    for _ in range(64):
        if net is None:
            return "none"
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return "port"
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "none"
        master = drivers[0].getMaster().getName()
        if master.startswith("ICG"):
            return "gate"
        inputs = [iterm for iterm in drivers[0].getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if not inputs:
            return "none"
        net = inputs[0].getNet()
    return "none"


def register_name(name):
    """Register of a flip-flop, without bank, bit and mapping suffixes."""
    name = name.replace("\\", "")
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--rst", help="write the tables here")
    args = parser.parse_args()

    print(f"power_breakdown: reading {args.odb}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Read the power of each instance
    table = Path(args.power)
    if not table.is_file():
        fail(f"missing {table}")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table} does not start with the expected header")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table} line {number} has {len(fields)} fields")
        try:
            power[fields[0]] = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{table} line {number} is not a number: {line}")
    print(f"power_breakdown: {len(power)} instances with power", flush=True)

    # Group every instance
    groups = {}
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        clock_outputs = any(
            iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
            for iterm in inst.getITerms()
        )
        groups[inst.getName()] = group_of(inst, name, clock_outputs)
        masters[inst.getName()] = master

    # Sum power, count and area by group and flavour
    figures = {group: collections.Counter() for group in GROUPS}
    kinds = collections.defaultdict(collections.Counter)
    missing = []
    for name, group in groups.items():
        master = masters[name]
        key = name.replace("\\", "")
        if key not in power:
            missing.append(name)
            continue
        internal, switching, leakage, total = power[key]
        area = master.getWidth() * master.getHeight() / dbu / dbu
        entry = figures[group]
        entry["count"] += 1
        entry["area_um2"] += area
        entry["internal_mw"] += internal * 1e3
        entry["switching_mw"] += switching * 1e3
        entry["leakage_mw"] += leakage * 1e3
        entry["total_mw"] += total * 1e3
        if not master.isBlock():
            flavour = FLAVOURS.get(master.getName().rsplit("_", 1)[-1], "other")
            entry[f"count_{flavour}"] += 1
            entry[f"leakage_{flavour}_mw"] += leakage * 1e3
            kind = kinds[kind_of(master.getName())]
            kind["count"] += 1
            kind["area_um2"] += area
            kind["leakage_mw"] += leakage * 1e3
            kind["total_mw"] += total * 1e3
    if missing:
        fail(f"{len(missing)} instances have no power, first {missing[:5]}")

    # Sum the registers by register and by clock gating
    registers = collections.defaultdict(collections.Counter)
    for name, group in groups.items():
        if group != "registers":
            continue
        inst = block.findInst(name)
        source = clock_source(inst)
        internal, switching, leakage, total = power[name.replace("\\", "")]
        entry = registers[(register_name(name), source)]
        entry["count"] += 1
        entry["total_mw"] += total * 1e3
        entry["internal_mw"] += internal * 1e3
    gating = collections.Counter()
    for (register, source), entry in registers.items():
        gating[f"count_{source}"] += entry["count"]
        gating[f"total_{source}_mw"] += entry["total_mw"]

    # Find what each hold buffer pads
    padding = collections.Counter()
    for name, group in groups.items():
        if group != "hold buffers":
            continue
        inst = block.findInst(name)
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        source = drivers_back(inputs[0].getNet(), groups) if inputs else "none"
        ends = loads_ahead(outputs[0].getNet(), groups) if outputs else []
        scan = ends and all(pin == "SI" for _, pin in ends)
        if source == "port":
            padding["input ports"] += 1
        elif scan:
            padding["scan hops"] += 1
        elif any(inst_end is None for inst_end, _ in ends):
            padding["output ports"] += 1
        else:
            padding["register to register"] += 1

    # Print the tables
    cells = {group: figures[group] for group in GROUPS}
    standard = [group for group in GROUPS if group not in ("payload macros", "sensor")]
    totals = collections.Counter()
    for group in standard:
        totals.update(figures[group])
    overall = collections.Counter(totals)
    for group in ("payload macros", "sensor"):
        overall.update(figures[group])
    print("power_breakdown: group, cells, area um2, leakage, internal, switching, total mW")
    for group in GROUPS + ["standard cells", "block"]:
        entry = totals if group == "standard cells" else overall if group == "block" else figures[group]
        print(
            f"  {group}: {entry['count']:.0f}, {entry['area_um2']:.1f}, {entry['leakage_mw']:.3f}, "
            f"{entry['internal_mw']:.3f}, {entry['switching_mw']:.3f}, {entry['total_mw']:.3f}",
            flush=True,
        )
    print("power_breakdown: standard cells by flavour, cells and leakage mW")
    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"  {flavour}: {totals[f'count_{flavour}']:.0f}, {totals[f'leakage_{flavour}_mw']:.3f}", flush=True)
    print("power_breakdown: registers by clock, cells and total mW")
    for source in ("gate", "port", "none"):
        print(f"  clock from {source}: {gating[f'count_{source}']:.0f}, {gating[f'total_{source}_mw']:.3f}", flush=True)
    print("power_breakdown: the 25 registers of most power, with their clock")
    ranked = sorted(registers.items(), key=lambda item: -item[1]["total_mw"])
    for (register, source), entry in ranked[:25]:
        print(f"  {register} ({source}): {entry['count']:.0f} flip-flops, {entry['total_mw']:.3f} mW", flush=True)
    print("power_breakdown: hold buffers by what they pad")
    for what, count in sorted(padding.items()):
        print(f"  {what}: {count}", flush=True)

    result = {
        "groups": {group: dict(figures[group]) for group in GROUPS},
        "standard_cells": dict(totals),
        "block": dict(overall),
        "hold_padding": dict(padding),
        "register_clocks": dict(gating),
        "registers": {f"{register} ({source})": dict(entry) for (register, source), entry in ranked},
        "kinds": {kind: dict(entry) for kind, entry in kinds.items()},
    }
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
    if args.rst:
        write_rst(Path(args.rst), result)
    print("power_breakdown: PASS", flush=True)


def write_rst(path, result):
    rows = ["group", "cells", "area (um2)", "leakage (mW)", "internal (mW)", "switching (mW)", "total (mW)"]
    lines = [".. Generated by scripts/power_breakdown.py", "", ".. list-table::", "   :header-rows: 1", ""]
    lines += ["   * - " + rows[0]] + [f"     - {row}" for row in rows[1:]]
    for group in GROUPS + ["standard cells", "block"]:
        entry = result["standard_cells"] if group == "standard cells" else (
            result["block"] if group == "block" else result["groups"][group])
        values = [f"{entry.get('count', 0):.0f}", f"{entry.get('area_um2', 0):.1f}"] + [
            f"{entry.get(key, 0):.3f}" for key in ("leakage_mw", "internal_mw", "switching_mw", "total_mw")]
        lines += [f"   * - {group}"] + [f"     - {value}" for value in values]
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - cell kind", "     - cells",
              "     - area (um2)", "     - leakage (mW)", "     - total (mW)"]
    ranked = sorted(result["kinds"].items(), key=lambda item: -item[1]["area_um2"])
    for kind, entry in ranked:
        lines += [f"   * - {kind}", f"     - {entry['count']:.0f}", f"     - {entry['area_um2']:.1f}",
                  f"     - {entry['leakage_mw']:.3f}", f"     - {entry['total_mw']:.3f}"]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
