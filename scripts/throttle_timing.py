#!/usr/bin/env python3
# Timing of the droop throttle path

import argparse
import json
import os
import re
import sys
from pathlib import Path

import openroad

# Bound of the specification, in core_clk cycles from the warning
THROTTLE_CYCLES = 3

START = "u_sensor/droop_warn"
CORNERS = ("slow", "fast")
CHECKS = (("setup", "max", "slow"), ("hold", "min", "fast"))
SHOWN = 3

# Worst path to every endpoint reached from the warning
PATHS = r"""
proc throttle_paths {side corner} {
  set rows {}
  foreach end [find_timing_paths -from [get_pins %s] -path_delay $side -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [join [list [sta::get_full_name [$end pin]] [$end slack] [$end data_arrival_time] \
      [$end data_required_time] [sta::get_name [$end target_clk]]] \t]
  }
  return [join $rows \n]
}
""" % START

failures = 0


def report(passed, item, figure):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'}  {item}: {figure}", flush=True)


def run_tcl(design, command):
    # evalTclString returns an error's message as if it were a result
    status = design.evalTclString(f"catch {{{command}}} ::script_result")
    result = design.evalTclString("set ::script_result")
    if status != "0":
        raise RuntimeError(f"{command.strip().splitlines()[0]}: {result}")
    return result


def finish():
    print(f"throttle_timing: {'FAIL' if failures else 'PASS'}", flush=True)
    sys.exit(1 if failures else 0)


def has_tree(block, clock):
    # A built tree puts a buffer or inverter on the port net
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        return False
    for iterm in port.getNet().getITerms():
        master = iterm.getInst().getMaster()
        signals = [term for term in master.getMTerms() if term.getSigType() in ("SIGNAL", "CLOCK")]
        if iterm.isInputSignal() and len(signals) == 2 and not master.getName().startswith("ICG"):
            return True
    return False


def check_cycles(path):
    if not Path(path).is_file():
        report(False, "bench_throttle_cycles", f"{path} is missing")
        return
    figures = json.loads(Path(path).read_text()).get("figures", {})
    print(f"throttle_timing: read {path}, {len(figures)} figures", flush=True)
    found = {name: figures[name] for name in ("bench_throttle_cycles", "bench_max_throttle_cycles") if name in figures}
    if "bench_throttle_cycles" not in found:
        report(False, "bench_throttle_cycles", f"no such figure in {path}")
        return
    # Every droop run must meet the bound, so the worst run is judged when there are several
    worst = max(float(value) for value in found.values())
    report(worst <= THROTTLE_CYCLES, "bench_throttle_cycles",
           ", ".join(f"{name} {value:g}" for name, value in found.items()) + f", limit {THROTTLE_CYCLES}")


def main():
    parser = argparse.ArgumentParser(description="Timing of the droop throttle path")
    parser.add_argument("database", help="placed, clock tree or routed .odb")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", action="append", default=[], metavar="[CORNER=]FILE",
                        help="extracted parasitics, for both corners or for slow and fast by name")
    parser.add_argument("--report", help="sign-off's report.json with the bench figures")
    parser.add_argument("--timing-only", action="store_true",
                        help="judge the timing alone and leave bench_throttle_cycles out")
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

    # Throttle cycles from the bench
    if args.report:
        check_cycles(args.report)
    elif args.timing_only:
        print("throttle_timing: bench_throttle_cycles left out by --timing-only", flush=True)
    else:
        report(False, "bench_throttle_cycles", "no --report given")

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
    print(f"throttle_timing: read {args.database}, {len(block.getInsts())} instances", flush=True)

    # Propagate the clocks once the tree is built
    tree = has_tree(block, "core_clk")
    tcl("set_parasitics")
    if tree:
        tcl("set ::clock_tree_built 1")
    tcl("utl::teeStringBegin")
    tcl(f"read_sdc {{{args.sdc}}}")
    log = tcl("utl::teeStringEnd")
    warnings = [line for line in log.splitlines() if "WARNING" in line or "ERROR" in line]
    report(not warnings, f"constraints {args.sdc}",
           f"{len(warnings)} warnings" + (f", first {warnings[0]}" if warnings else ""))
    if tree:
        tcl("set_propagated_clock [all_clocks]")
    print(f"throttle_timing: {'propagated clocks' if tree else 'ideal clocks, no tree in this database'}", flush=True)
    if spefs:
        for corner in CORNERS:
            tcl(f"read_spef -corner {corner} {{{spefs[corner]}}}")
            print(f"throttle_timing: read {spefs[corner]} for the {corner} corner", flush=True)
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
        print(f"throttle_timing: parasitics estimated from placement, clock nets as {layer}", flush=True)

    # Judge the worst setup and hold path from the warning
    tcl(PATHS)
    for check, side, corner in CHECKS:
        rows = [line.split("\t") for line in tcl(f"throttle_paths {side} {corner}").splitlines()]
        broken = [row for row in rows if len(row) != 5]
        if not rows or broken:
            report(False, f"{check} from {START} at {corner}", f"{len(rows)} paths, {len(broken)} unreadable")
            continue
        ends = sorted((float(slack) * 1e12, pin, float(arrival) * 1e12, float(required) * 1e12, clock)
                      for pin, slack, arrival, required, clock in rows)
        print(f"throttle_timing: {check} at {corner}, {len(ends)} endpoints reached from {START}", flush=True)
        for slack, pin, arrival, required, clock in ends[:SHOWN]:
            print(f"throttle_timing:   {pin} ({clock}) arrival {arrival:.1f} ps, required {required:.1f} ps, "
                  f"slack {slack:.1f} ps", flush=True)
        slack, pin = ends[0][:2]
        report(slack >= 0, f"worst {check} slack from {START} at {corner}", f"{slack:.1f} ps at {pin}, limit 0")
        sys.stdout.flush()
        tcl(f"report_checks -from [get_pins {START}] -path_delay {side} -corner {corner} -format full_clock -digits 1")
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        report(False, "run", f"{type(error).__name__}: {error}")
        finish()
