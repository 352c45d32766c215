#!/usr/bin/env python3
# Fill stage placement and timing

import argparse
import os
import re
import sys
from pathlib import Path

import openroad

CORNERS = ("slow", "fast")
CHECKS = (("setup", "max"), ("hold", "min"))

# Each half of the bus, in and out, for data and control
HALVES = (
    ("data in", "in", "fill_in_data*"),
    ("control in", "in", "fill_in_ctrl*"),
    ("data out", "out", "fill_out_data*"),
    ("control out", "out", "fill_out_ctrl*"),
)

# Worst path to every endpoint of one half, with the stage register at its end
# The input half ends on the registers that the input ports reach. The output
# half is timed from those registers only, because fill_out_ctrl is also
# gated by the reset synchronizer, which is not part of the stage.
PATHS = r"""
proc fill_registers {pattern} {
  set registers {}
  foreach end [find_timing_paths -from [get_ports $pattern] -path_delay max -corner slow \
      -group_path_count 100000 -endpoint_path_count 1] {
    set instance [[$end pin] instance]
    if {$instance ne "NULL"} {
      lappend registers $instance
    }
  }
  return [lsort -unique $registers]
}

proc fill_paths {direction pattern registers side corner} {
  if {$direction eq "in"} {
    set ends [find_timing_paths -from [get_ports $pattern] -path_delay $side -corner $corner \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -from $registers -to [get_ports $pattern] -path_delay $side \
      -corner $corner -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  }
  set rows {}
  foreach end $ends {
    set register ""
    if {$direction eq "in"} {
      set register [[sta::sta_to_db_inst [[$end pin] instance]] getName]
    } else {
      foreach pin [[$end path] pins] {
        set instance [$pin instance]
        if {$instance ne "NULL" && [lsearch -exact $registers $instance] >= 0} {
          set register [[sta::sta_to_db_inst $instance] getName]
          break
        }
      }
    }
    lappend rows [join [list [sta::get_full_name [$end pin]] [$end slack] $register] \t]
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
    print(f"fill_timing: {'FAIL' if failures else 'PASS'}", flush=True)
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


def main():
    parser = argparse.ArgumentParser(description="Fill stage placement and timing")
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

    # Hide the kit's Liberty warnings on timing groups of output pins, and the
    # note that core_clk and ring_clk share no period, once for every search
    tcl("suppress_message STA 1212")
    tcl("suppress_message STA 1010")
    tcl("source flow/load.tcl")
    tcl(f"read_db {{{args.database}}}")
    block = design.getBlock()
    if block is None:
        report(False, "input", f"cannot read {args.database}")
        finish()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    print(f"fill_timing: read {args.database}, {len(block.getInsts())} instances, "
          f"core x {core.xMin() / dbu:.2f} to {core.xMax() / dbu:.2f} um", flush=True)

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
    print(f"fill_timing: {'propagated clocks' if tree else 'ideal clocks, no tree in this database'}", flush=True)

    # Read the extracted wires, or estimate them from placement
    if spefs:
        for corner in CORNERS:
            tcl(f"read_spef -corner {corner} {{{spefs[corner]}}}")
            print(f"fill_timing: read {spefs[corner]} for the {corner} corner", flush=True)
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
        tcl("estimate_parasitics -placement")
        print("fill_timing: parasitics estimated from placement", flush=True)

    # Find the stage registers from the input ports
    tcl(PATHS)
    registers = {
        "fill_out_data*": tcl("fill_registers fill_in_data*"),
        "fill_out_ctrl*": tcl("fill_registers fill_in_ctrl*"),
    }

    # Time each half at both corners
    reached = {}
    for name, direction, pattern in HALVES:
        stage = registers.get(pattern, "")
        for check, side in CHECKS:
            for corner in CORNERS:
                table = tcl(f"fill_paths {direction} {{{pattern}}} {{{stage}}} {side} {corner}")
                rows = [line.split("\t") for line in table.splitlines()]
                broken = [row for row in rows if len(row) != 3 or not row[2]]
                item = f"{name} {check} at {corner}"
                if not rows or broken:
                    report(False, item, f"{len(rows)} paths, {len(broken)} unreadable")
                    continue
                ends = sorted((float(slack) * 1e12, pin, register) for pin, slack, register in rows)
                reached.setdefault(name, set()).update(register for _, _, register in ends)
                slack, pin, register = ends[0]
                where = f"{pin} from {register}" if direction == "out" else pin
                figure = f"worst {slack:.1f} ps over {len(ends)} endpoints, at {where}"
                if check == "hold" and not tree:
                    note(item, f"{figure}, not judged before the clock tree and its hold repair")
                else:
                    report(slack >= 0, item, f"{figure}, limit 0")

    # Place the data and control registers and the clock gate
    for register, half in (("data", "data in"), ("control", "control in")):
        found = [block.findInst(name) for name in sorted(reached.get(half, ()))]
        found = [inst for inst in found if inst is not None]
        for gate in (inst for inst in found if inst.getMaster().getName().startswith("ICG")):
            box = gate.getBBox()
            note(f"clock gate {gate.getName()}", f"x {box.xMin() / dbu:.2f} to {box.xMax() / dbu:.2f} um, "
                 f"y {box.yMin() / dbu:.2f} um")
        boxes = [inst.getBBox() for inst in found if not inst.getMaster().getName().startswith("ICG")]
        if not boxes:
            report(False, f"{register} register placement", "no flip-flop found")
            continue
        centres = sorted((box.xMin() + box.xMax()) / 2 / dbu for box in boxes)
        note(f"{register} register placement",
             f"{len(boxes)} flip-flops in x {min(box.xMin() for box in boxes) / dbu:.2f} to "
             f"{max(box.xMax() for box in boxes) / dbu:.2f} um (median centre {centres[len(centres) // 2]:.2f} um), "
             f"y {min(box.yMin() for box in boxes) / dbu:.2f} to {max(box.yMax() for box in boxes) / dbu:.2f} um")
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        report(False, "run", f"{type(error).__name__}: {error}")
        finish()
