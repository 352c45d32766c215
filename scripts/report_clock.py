#!/usr/bin/env python3
# Utilization, clock insertion delay and skew

import argparse
import os
import re
import statistics
import sys
from pathlib import Path

import openroad

# Start target of the specification
UTILIZATION = 48.0

CLOCKS = ("core_clk", "ring_clk")
CORNERS = ("slow", "fast")

# Arrival of every clock sink, midway between its early and late path, as
# the SDC's own procedure measures it for the port budgets
ARRIVALS = r"""
proc report_clock_arrivals {macro_pins} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set macros [::clock_arrival::macros]
  set rows {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      dict for {corner seconds} $corners {
        lappend rows [join [list register [sta::get_full_name $pin] $clock $corner $seconds] \t]
      }
    }
  }
  foreach name $macro_pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend rows [join [list missing $name - - 0] \t]
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      set edge rise
    }
    set found 0
    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      dict for {corner seconds} $corners {
        lappend rows [join [list macro $name $clock $corner $seconds] \t]
        set found 1
      }
    }
    if {!$found} {
      lappend rows [join [list unclocked $name - - 0] \t]
    }
  }
  return [join $rows \n]
}
"""

failures = 0


def report(passed, item, figure):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {figure}", flush=True)


def note(item, figure):
    print(f"INFO  {item}: {figure}", flush=True)


def run_tcl(design, command):
    # evalTclString returns an error's message as if it were a result
    status = design.evalTclString(f"catch {{{command}}} ::script_result")
    result = design.evalTclString("set ::script_result")
    if status != "0":
        raise RuntimeError(f"{command.strip().splitlines()[0]}: {result}")
    return result


def finish():
    print(f"report_clock: {'FAIL' if failures else 'PASS'}", flush=True)
    sys.exit(1 if failures else 0)


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def report_utilization(block):
    dbu = block.getDbUnitsPerMicron()
    cells = 0
    cell_area = 0.0
    taps = 0
    tap_area = 0.0
    macros = 0
    macro_area = 0.0
    sensor_area = 0.0
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            if master.getName() == "droop_sensor":
                sensor_area += area(master, dbu)
            else:
                macros += 1
                macro_area += area(master, dbu)
        elif master.getType() == "CORE_SPACER":
            fill += 1
        elif master.getType() == "CORE_WELLTAP":
            taps += 1
            tap_area += area(master, dbu)
        else:
            cells += 1
            cell_area += area(master, dbu)
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu
    used = cell_area + tap_area + macro_area + sensor_area
    print(f"report_clock: {cells} cells of {cell_area:.1f} um2, {taps} taps of {tap_area:.1f} um2, "
          f"{macros} macros of {macro_area:.1f} um2, sensor {sensor_area:.1f} um2; "
          f"{fill} fill and decap cells left out; core {core_area:.1f} um2", flush=True)
    if core_area <= 0 or cells == 0:
        report(False, "utilization", "no core area or no cells")
        return
    note("utilization", f"{100.0 * used / core_area:.2f}% (cells, taps, macros and sensor over the core), "
         f"start target {UTILIZATION:.0f}%")


def is_buffer(master):
    signals = [term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")]
    return len(signals) == 2 and not master.getName().startswith("ICG")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def find_tree(block, clock):
    # Walk from the clock port through buffers, inverters and clock gates
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        return None
    buffers = 0
    gates = 0
    sinks = 0
    depth = 0
    level = [port.getNet()]
    seen = set()
    while level:
        following = []
        for net in level:
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if inst.getId() in seen:
                    continue
                seen.add(inst.getId())
                master = inst.getMaster()
                if master.isBlock():
                    sinks += 1
                    continue
                passing = is_buffer(master) or master.getName().startswith("ICG")
                net_out = output_net(inst) if passing else None
                if net_out is None:
                    sinks += 1
                    continue
                if is_buffer(master):
                    buffers += 1
                else:
                    gates += 1
                following.append(net_out)
        if following:
            depth += 1
        level = following
    return buffers, gates, sinks, depth


def summary(values):
    return min(values), statistics.fmean(values), max(values)


def main():
    parser = argparse.ArgumentParser(description="Utilization, clock insertion delay and skew")
    parser.add_argument("database", help="placed, clock tree or routed .odb")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", action="append", default=[], metavar="[CORNER=]FILE",
                        help="extracted parasitics, for both corners or for slow and fast by name")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    spefs = {}
    for entry in args.spef:
        corner, _, path = entry.rpartition("=")
        for name in ([corner] if corner else CORNERS):
            spefs[name] = path
    if spefs and set(spefs) != set(CORNERS):
        report(False, "input", f"parasitics for {', '.join(sorted(spefs))} only, need slow and fast")
        finish()
    for path in [args.database, args.sdc, "flow/load.tcl", "flow/settings.tcl", *spefs.values()]:
        if not Path(path).is_file():
            report(False, "input", f"{path} is missing")
            finish()

    # Load the corners as the flow does, then the database
    os.environ["BUILD"] = str(Path(args.database).parent)
    os.environ["THREADS"] = str(args.threads)
    tech = openroad.Tech()
    design = openroad.Design(tech)

    def tcl(command):
        return run_tcl(design, command)

    # Unannotated drivers as report_parasitic_annotation lists them
    def unannotated_drivers(text):
        names = []
        listing = False
        for line in text.splitlines():
            if line.startswith("Found"):
                listing = "unannotated drivers" in line and "partially" not in line
            elif listing and line.strip():
                names.append(line.strip())
        return names

    # Loads on the net of a driver pin or input port
    def driver_loads(name):
        block = design.getBlock()
        if "/" in name:
            instance, pin = name.rsplit("/", 1)
            found = block.findInst(instance)
            term = found.findITerm(pin) if found else None
        else:
            term = block.findBTerm(name)
        if term is None:
            raise RuntimeError(f"no pin or port {name} in the database")
        net = term.getNet()
        if net is None:
            return 0
        loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal())
        return loads + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")

    # Hide the kit's Liberty warnings on timing groups of output pins
    tcl("suppress_message STA 1212")
    tcl("source flow/load.tcl")
    tcl(f"read_db {{{args.database}}}")
    block = design.getBlock()
    if block is None:
        report(False, "input", f"cannot read {args.database}")
        finish()
    print(f"report_clock: read {args.database}, {len(block.getInsts())} instances", flush=True)

    report_utilization(block)

    # Look for a built tree on each clock
    trees = {}
    for clock in CLOCKS:
        found = find_tree(block, clock)
        if found is None:
            report(False, f"{clock} tree", "no such clock port")
            continue
        buffers, gates, sinks, depth = found
        trees[clock] = buffers > 0
        if buffers:
            report(True, f"{clock} tree",
                   f"{buffers} buffers and inverters, {gates} clock gates, {sinks} sinks, {depth} levels")
        else:
            report(False, f"{clock} tree", f"no clock tree in this database ({sinks} sinks and {gates} clock "
                   "gates, no buffer), so no insertion delay or skew is reported")
    if not any(trees.values()):
        finish()

    # Read the constraints with propagated clocks
    tcl("set_parasitics")
    tcl("set ::clock_tree_built 1")
    tcl("utl::teeStringBegin")
    tcl(f"read_sdc {{{args.sdc}}}")
    log = tcl("utl::teeStringEnd")
    warnings = [line for line in log.splitlines() if "WARNING" in line or "ERROR" in line]
    report(not warnings, f"constraints {args.sdc}",
           f"{len(warnings)} warnings" + (f", first {warnings[0]}" if warnings else ""))
    tcl("set_propagated_clock [all_clocks]")
    if spefs:
        for corner in CORNERS:
            tcl(f"read_spef -corner {corner} {{{spefs[corner]}}}")
            print(f"report_clock: read {spefs[corner]} for the {corner} corner", flush=True)
        tcl("utl::teeStringBegin")
        tcl("report_parasitic_annotation -report_unannotated")
        annotation = tcl("utl::teeStringEnd")
        found = re.search(r"Found (\d+) unannotated drivers", annotation)
        # A driver whose net has no load has no wire to extract: unread inputs
        # and the clock tree's dummy loads
        loaded = [name for name in unannotated_drivers(annotation) if driver_loads(name)]
        report(found is not None and not loaded, "parasitics",
               f"{found.group(1) if found else 'an unknown number of'} drivers without parasitics, "
               f"{len(loaded)} of them with loads, limit 0" + (f", first {loaded[0]}" if loaded else ""))
    else:
        # Estimate clock wires on the flow's clock layer once it has one
        layer = "the platform's clock wire"
        if Path("flow/settings_route.tcl").is_file():
            tcl("source flow/settings_route.tcl")
            layer = tcl("set clock_wire_layer")
            tcl(f"set_wire_rc -clock -layer {layer}")
        tcl("estimate_parasitics -placement")
        print(f"report_clock: parasitics estimated from placement, clock nets as {layer}", flush=True)

    # Collect the arrivals
    macro_pins = []
    sensor_pins = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for mterm in master.getMTerms():
            if mterm.getSigType() == "CLOCK" and inst.findITerm(mterm.getName()).getNet() is not None:
                pin = f"{inst.getName()}/{mterm.getName()}"
                (sensor_pins if master.getName() == "droop_sensor" else macro_pins).append(pin)
    tcl(ARRIVALS)
    table = tcl(f"report_clock_arrivals {{{' '.join(macro_pins + sensor_pins)}}}")
    rows = [line.split("\t") for line in table.splitlines()]
    broken = [row for row in rows if len(row) != 5]
    report(not broken, "arrival table", f"{len(rows)} rows, {len(broken)} unreadable")
    lost = [row[1] for row in rows if len(row) == 5 and row[0] in ("missing", "unclocked")]
    report(not lost, "macro and sensor clock pins clocked",
           f"{len(macro_pins)} macro and {len(sensor_pins)} sensor pins, {len(lost)} without a clock"
           + (f", first {lost[0]}" if lost else ""))

    arrivals = {}
    apart = {}
    for kind, pin, clock, corner, seconds in (row for row in rows if len(row) == 5):
        if kind == "register":
            arrivals.setdefault((clock, corner, kind), {})[pin] = float(seconds) * 1e12
        elif kind == "macro":
            if pin not in sensor_pins:
                arrivals.setdefault((clock, corner, kind), {})[pin] = float(seconds) * 1e12
            apart.setdefault((clock, pin), {})[corner] = float(seconds) * 1e12

    # Print insertion delay and skew by clock and corner
    for clock in CLOCKS:
        if not trees.get(clock):
            continue
        means = {}
        for corner in CORNERS:
            registers = arrivals.get((clock, corner, "register"), {})
            macros = arrivals.get((clock, corner, "macro"), {})
            if not registers:
                report(False, f"{clock} {corner}", "no register has a propagated arrival")
                continue
            low, means[corner], high = summary(registers.values())
            note(f"{clock} {corner} registers", f"{len(registers)}, insertion min {low:.1f} "
                 f"mean {means[corner]:.1f} max {high:.1f} ps, skew {high - low:.1f} ps")
            if macros:
                macro_low, macro_mean, macro_high = summary(macros.values())
                both = list(registers.values()) + list(macros.values())
                note(f"{clock} {corner} macro clock pins", f"{len(macros)}, insertion min {macro_low:.1f} "
                     f"mean {macro_mean:.1f} max {macro_high:.1f} ps, skew with registers "
                     f"{max(both) - min(both):.1f} ps")

        # List the macro and sensor pins against the registers' mean
        pins = sorted(pin for key, pin in apart if key == clock)
        if pins and len(means) == len(CORNERS):
            print(f"report_clock: {clock} pin, insertion at slow and at fast, and less the registers' mean (ps)")
            for pin in pins:
                found = apart[(clock, pin)]
                values = " ".join(f"{found[corner]:.1f} ({found[corner] - means[corner]:+.1f})"
                                  if corner in found else "-" for corner in CORNERS)
                name = pin.replace("\\", "")
                print(f"report_clock:   {name} {values}", flush=True)
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        report(False, "run", f"{type(error).__name__}: {error}")
        finish()
