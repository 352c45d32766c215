#!/usr/bin/env python3
"""Hand-off views read back at a test level"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

NAME = "views_test"
CORNERS = ("ss", "tt", "ff")
VOLTAGES = {"ss": 0.63, "tt": 0.70, "ff": 0.77}
BLACK_BOXES = {"fakeregfile_32x46": 18, "droop_sensor": 1}

# Sampled ports, on every edge and in both clock domains
# The resets are left out: their budget is a maximum delay that ignores the
# clock latency, which a model's arcs to the clock pin cannot hold.
SAMPLE_PORTS = [
    "disp_valid[0]", "disp_uop[0]", "disp_uop[639]", "disp_ready",
    "iss_valid[0]", "iss_valid[5]", "iss_payload[0]", "iss_payload[827]", "iss_entry[0]",
    "flag_valid[0]", "flag_result[35]", "ldc_valid[1]", "ldc_entry[0]",
    "fill_in_data[0]", "fill_in_ctrl[0]", "fill_out_data[255]", "fill_out_ctrl[0]",
    "ring_in_valid", "ring_in_data[31]", "ring_out_valid", "ring_out_addr[11]",
    "scan_in[0]", "scan_out[0]", "scan_out[15]",
]

# Block pins that the test level connects, by the net that reaches each
ROUTED_PINS = {
    "core_clk": "core_clk", "disp_valid[0]": "disp_valid_qn", "disp_valid[1]": "disp_valid_qn",
    "disp_ready": "disp_ready", "iss_valid[0]": "issue_valid_out", "iss_payload[0]": "issue_payload_out",
    "iss_entry[35]": "iss_entry_last", "flag_valid[0]": "flag_valid_in",
    "fill_in_data[0]": "fill_data_in", "fill_in_data[1]": "fill_data_in", "fill_in_ctrl[0]": "fill_ctrl_qn",
    "fill_out_data[254]": "fill_data_out_next", "fill_out_data[255]": "fill_data_out",
    "ring_clk": "ring_clk", "ring_in_valid": "ring_valid_in", "scan_out[15]": "scan_chain_out",
}

failures = []


def report(stage, text):
    print(f"{NAME}: {stage}: {text}", flush=True)


def fail(stage, text):
    failures.append(f"{stage}: {text}")
    report(stage, f"FAIL {text}")


def run(stage, command, log, env=None):
    """Run a tool, keep its log and show its own progress lines"""
    report(stage, " ".join(str(part) for part in command))
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", env={**os.environ, **(env or {})})
        for line in process.stdout:
            handle.write(line)
            if line.startswith(f"{NAME}:") or line.startswith("[ERROR"):
                print(line.rstrip(), flush=True)
        status = process.wait()
    if status != 0:
        fail(stage, f"exit {status}, see {log}")
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        for line in tail:
            print(f"    {line}")
    return status == 0


def netlist_ports(path):
    """Port bits of the block's netlist with their directions"""
    ports = {}
    for line in Path(path).read_text().split(";\n"):
        match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$", line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def liberty_arcs(text):
    """Pins, related pins and timing types of a Liberty view in their order"""
    return re.findall(r'pin\("([^"]+)"\)|related_pin : "([^"]+)";|timing_type : (\w+);', text)


def check_files(views, work, lef, libs, early_libs, sdcs):
    stage = "files"
    paths = [views / "issue_scheduler.gds", lef, views / "issue_scheduler.v",
             views / "issue_scheduler.spef", *libs.values(), *early_libs.values(), *sdcs.values()]
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            fail(stage, f"missing or empty {path}")
    if failures:
        return None
    report(stage, f"read {len(paths)} files in {views}")

    ports = netlist_ports(views / "issue_scheduler.v")
    report(stage, f"netlist: {len(ports)} port bits")

    # Abstract: a block macro with every port
    text = lef.read_text()
    macro = re.search(r"MACRO issue_scheduler\s.*?CLASS (\w+) ;\s.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    if not macro or macro.group(1) != "BLOCK":
        fail(stage, f"{lef} has no block macro issue_scheduler")
    else:
        report(stage, f"abstract: CLASS BLOCK, {macro.group(2)} x {macro.group(3)} um")
    pins = set(re.findall(r"^\s*PIN (\S+)", text, re.M))
    missing = sorted(set(ports) - pins)
    if missing or not {"VDD", "VSS"} <= pins:
        fail(stage, f"abstract lacks {len(missing)} ports (first {missing[:3]}) or a supply pin")
    else:
        report(stage, f"abstract: {len(pins)} pins, every port and VDD, VSS")

    # Liberty: the block's cell at each corner with every port, late and early
    lib_views = [(corner, "late", path) for corner, path in libs.items()]
    lib_views += [(corner, "early", path) for corner, path in early_libs.items()]
    arcs = {}
    for corner, kind, path in lib_views:
        lib = path.read_text()
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", lib)
        lib_pins = set(re.findall(r'^\s*pin\("([^"]+)"\)', lib, re.M))
        if 'cell ("issue_scheduler")' not in lib and "cell (issue_scheduler)" not in lib:
            fail(stage, f"{path} has no cell issue_scheduler")
        elif not voltage or abs(float(voltage.group(1)) - VOLTAGES[corner]) > 1e-6:
            fail(stage, f"{path} is not at {VOLTAGES[corner]} V")
        elif set(ports) - lib_pins:
            fail(stage, f"{path} lacks {len(set(ports) - lib_pins)} ports")
        else:
            arcs[corner, kind] = liberty_arcs(lib)
            count = sum(1 for _, _, arc in arcs[corner, kind] if arc)
            report(stage, f"Liberty {corner} {kind}: {voltage.group(1)} V, every port, {count} arcs")

    # OpenSTA maps the early view onto the late one by pin and arc, and
    # warns of an arc missing on either side only as it reads them.
    for corner in CORNERS:
        if (corner, "late") in arcs and (corner, "early") in arcs:
            if arcs[corner, "late"] != arcs[corner, "early"]:
                fail(stage, f"Liberty {corner}: the early view does not hold the late view's arcs")
            else:
                report(stage, f"Liberty {corner}: the early view holds the late view's arcs")

    # Constraints: numbers only, and no file of the tools on this machine
    for mode, path in sdcs.items():
        sdc = path.read_text()
        problems = []
        if re.search(r"^\s*source\s", sdc, re.M):
            problems.append("sources a file")
        if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/", sdc):
            problems.append("uses a procedure or path of the sign-off tool")
        for clock in ("core_clk", "ring_clk"):
            if not re.search(rf"^create_clock -name {clock} -period [\d.]+ ", sdc, re.M):
                problems.append(f"has no clock {clock}")
        delays = re.findall(r"^set_(?:input|output)_delay .*$", sdc, re.M)
        if not delays:
            problems.append("has no port budgets")
        for line in delays:
            if not re.match(r"set_\w+_delay -clock \w+ (-reference_pin \[get_pins \{\S+\}\] )?-(max|min) [\d.]+ ", line):
                problems.append(f"states a budget without a number: {line}")
                break
        if problems:
            fail(stage, f"{path}: {', '.join(problems)}")
            continue
        report(stage, f"SDC {mode}: {len(delays)} budgets as numbers, no file sourced")

        # Read it in plain OpenSTA, where a warning means a name matched nothing
        log = work / f"read_sdc_{mode}.log"
        if run(stage, ["sta", "-no_init", "-no_splash", "-exit", "tests/views/read_sdc.tcl"], log,
               {"VIEWS": str(views), "VIEW_SDC": str(path)}):
            text = log.read_text(errors="replace")
            warnings = [line for line in text.splitlines()
                        if re.match(r"(Warning|Error)", line) and ".lib" not in line]
            if warnings or "views_test: sdc: 2 clocks" not in text:
                fail(stage, f"OpenSTA read {path} with {len(warnings)} warnings, first: "
                     f"{warnings[0] if warnings else 'no clocks'}")
            else:
                report(stage, f"SDC {mode}: read in OpenSTA on the netlist without a warning")

    # Layout: kit cells merged, macros and sensor left as black boxes
    log = views.parent / "views_test_gds.log"
    result = subprocess.run(["klayout", "-b", "-rd", f"gds={views / 'issue_scheduler.gds'}",
                             "-r", "tests/views/gds_cells.py"], capture_output=True, text=True)
    if result.returncode != 0:
        fail(stage, f"KLayout could not read the GDS: {result.stderr.strip()[-200:]}")
        return ports
    tops = re.findall(r"^top (\S+)$", result.stdout, re.M)
    cells = re.findall(r"^cell (\S+) (\d+) (\d+) (\d+)$", result.stdout, re.M)
    empty = [name for name, shapes, children, _ in cells if shapes == "0" and children == "0"]
    placed = {name: int(count) for name, _, _, count in cells}
    if tops != ["issue_scheduler"]:
        fail(stage, f"GDS top cells {tops}")
    if set(empty) != set(BLACK_BOXES):
        fail(stage, f"GDS cells without layout {sorted(empty)}, expected only {sorted(BLACK_BOXES)}")
    for name, count in BLACK_BOXES.items():
        if placed.get(name) != count:
            fail(stage, f"GDS places {placed.get(name)} of {name}, expected {count}")
    if tops == ["issue_scheduler"] and set(empty) == set(BLACK_BOXES):
        report(stage, f"GDS: {len(cells) - 1 - len(empty)} kit cells with layout, "
               f"{', '.join(f'{count} {name}' for name, count in BLACK_BOXES.items())} as empty cells")
    return ports


def def_routes(path):
    """Routed points of each net by layer, from a DEF"""
    routes = {}
    text = Path(path).read_text()
    body = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        points = []
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            layer = segment.split()[0]
            level = int(layer[1:]) if re.fullmatch(r"M\d", layer) else 0
            last = None
            tokens = r"\(\s*\S+\s+\S+\s+\S+\s+\S+\s*\)|\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)"
            for token in re.finditer(tokens, segment[len(layer) + 1:]):
                if not (token.group(1) or token.group(3)):
                    continue
                if token.group(1):
                    x = last[0] if token.group(1) == "*" else int(token.group(1))
                    y = last[1] if token.group(2) == "*" else int(token.group(2))
                    last = (x, y)
                    points.append((level, x, y))
                elif last and re.match(r"[A-Za-z]", token.group(3)) and token.group(3) not in ("RECT", "VIRTUAL", "MASK"):
                    # A via at the last point also reaches the layers beside it
                    points.append((level + 1, *last))
                    points.append((level - 1, *last))
        routes[name] = points
    return routes


def check_route(args, work, lef):
    stage = "route"
    env = {"WORK": str(work), "BLOCK_LEF": str(lef), "THREADS": str(args.threads)}
    log = work / "route_level.log"
    if not run(stage, ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                       "tests/views/route_level.tcl"], log, env):
        return

    drc = work / "route_drc.rpt"
    violations = len(re.findall(r"violation type", drc.read_text())) if drc.is_file() else 0
    if violations:
        fail(stage, f"{violations} routing violations in {drc}")
    else:
        report(stage, "0 routing violations")

    # Each sampled net must end on its block pin
    lef_text = lef.read_text()
    dbu = 1000
    routes = def_routes(work / "views_top.def")
    origin = re.search(r"- u_block issue_scheduler \+ \w+ \( (\d+) (\d+) \) N", (work / "views_top.def").read_text())
    if not origin:
        fail(stage, "the block is not placed at R0 in the test level")
        return
    ox, oy = int(origin.group(1)), int(origin.group(2))
    reached = 0
    for pin, net in ROUTED_PINS.items():
        block = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}", lef_text, re.S | re.M)
        shapes = []
        layer = 0
        for line in block.group(1).splitlines() if block else []:
            if line.strip().startswith("LAYER"):
                name = line.split()[1]
                layer = int(name[1:]) if re.fullmatch(r"M\d", name) else 0
            elif line.strip().startswith("RECT"):
                x1, y1, x2, y2 = (round(float(value) * dbu) for value in line.split()[1:5])
                shapes.append((layer, ox + x1, oy + y1, ox + x2, oy + y2))
        hit = any(level == shape[0] and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                  for level, x, y in routes.get(net, []) for shape in shapes)
        layers = sorted({f"M{shape[0]}" for shape in shapes})
        if hit:
            reached += 1
            report(stage, f"{net} reaches u_block/{pin} on {','.join(layers)}")
        else:
            fail(stage, f"{net} does not reach u_block/{pin} ({','.join(layers) or 'no pin shape'})")
    report(stage, f"{reached} of {len(ROUTED_PINS)} block pins reached")


def write_wrapper(views, path):
    """Top whose ports are the block's, around the block's model"""
    text = (views / "issue_scheduler.v").read_text()
    header = text[:text.index(");")]
    names = re.findall(r"(\w+)\s*[,)]?\s*$", header[header.index("(") + 1:], re.M)
    declarations = re.findall(r"^\s*((?:input|output)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;)", text[:200000], re.M)
    lines = [f"module issue_scheduler_model ({', '.join(names)});"]
    lines += [f"  {line}" for line in declarations]
    lines.append("  issue_scheduler u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_slacks(path):
    """Slack at each port, or None where no path is timed"""
    slacks = {}
    for line in path.read_text().splitlines():
        port, slack = line.split()
        slacks[port] = None if slack == "none" else float(slack)
    return slacks


def compare_hold(args, corner, ports, holds):
    """Hold at every port but the clocks, model against netlist"""
    stage = "timing"
    largest = 0.0
    for direction in ("input", "output"):
        names = sorted(port for port in holds["netlist"] if ports.get(port) == direction)
        beyond = []
        worst = None
        for port in names:
            ours, theirs = holds["netlist"][port], holds["model"].get(port)
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                fail(stage, f"{corner} {port} hold: a path on one side only ({ours} / {theirs})")
                continue
            difference = theirs - ours
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, port, ours, theirs)
            if abs(difference) > args.tolerance:
                beyond.append(port)
        if worst is None:
            fail(stage, f"{corner} hold at the {direction}s: no port is timed on both sides")
            continue
        difference, port, ours, theirs = worst
        largest = max(largest, abs(difference))
        report(stage, f"{corner}: hold at {len(names)} {direction}s, worst {port}: model {theirs:.2f} ps, "
               f"netlist {ours:.2f} ps, {difference:+.2f} ps")
        if beyond:
            fail(stage, f"{corner} hold at the {direction}s: {len(beyond)} of {len(names)} differ by more than "
                 f"{args.tolerance} ps, worst {port}: model {theirs:.2f} ps against netlist {ours:.2f} ps")
    return largest


def check_timing(args, work, views, libs, early_libs, sdcs, ports):
    stage = "timing"
    wrapper = work / "issue_scheduler_model.v"
    write_wrapper(views, wrapper)

    # The model holds no driving cell and no OCV derate, so both sides drop
    # them, and the netlist is timed once more with the derates. Both keep
    # the 10 fF load on the outputs.
    text = sdcs["func"].read_text()
    lines = text.splitlines(keepends=True)
    kept = "".join(line for line in lines if not line.startswith(("set_driving_cell", "set_timing_derate")))
    derates = work / "func_derates.sdc"
    derates.write_text("".join(line for line in lines if line.startswith("set_timing_derate")))

    # Count each budget from the clock pin by the corner's mean insertion delay
    # The model has no register to refer to, so both sides take the same
    # number in place of the reference register.
    insertion = dict(re.findall(r"^# Mean insertion delay of (\w+) at SS, TT, FF: (.+) ps$", text, re.M))
    if set(insertion) != {"core_clk", "ring_clk"}:
        fail(stage, f"{sdcs['func']} states no mean insertion delay of each clock")
        return
    nominal = {}
    for corner in args.corners:
        index = CORNERS.index(corner)
        delays = {clock: float(values.split(", ")[index]) for clock, values in insertion.items()}

        def numeric(match):
            command, clock, side, budget = match.groups()
            sign = "+" if command == "set_input_delay" else "-"
            return f"{command} -clock {clock} -{side} [expr {{{budget} {sign} {delays[clock]}}}] "

        path = work / f"func_nominal_{corner}.sdc"
        path.write_text(re.sub(r"^(set_\w+_delay) -clock (\w+) -reference_pin \[get_pins \{\S+\}\] "
                               r"-(max|min) ([\d.]+) ", numeric, kept, flags=re.M))
        nominal[corner] = path
    sample = [port for port in SAMPLE_PORTS if port in ports]
    report(stage, f"{len(sample)} sampled ports, tolerance {args.tolerance} ps, SDC {sdcs['func']}")

    worst = 0.0
    for corner in args.corners:
        slacks = {}
        holds = {}
        for context in ("netlist", "model"):
            result = work / f"slack_{context}_{corner}.txt"
            hold = work / f"hold_{context}_{corner}.txt"
            env = {"VIEW_CORNER": corner, "VIEW_CONTEXT": context, "VIEWS": str(views),
                   "VIEW_SDC": str(nominal[corner]), "VIEW_DERATES": str(derates), "RESULT": str(result),
                   "HOLD_RESULT": str(hold), "SAMPLE_PORTS": " ".join(sample), "MODEL_LIB": str(libs[corner]),
                   "MODEL_EARLY_LIB": str(early_libs[corner]), "WRAPPER": str(wrapper)}
            for path in (result, hold):
                if path.exists():
                    path.unlink()
            if not run(stage, ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                               "tests/views/port_timing.tcl"], work / f"timing_{context}_{corner}.log", env):
                break
            slacks[context] = {line.split()[0]: line.split()[1:] for line in result.read_text().splitlines()}
            holds[context] = read_slacks(hold)
        if len(slacks) < 2:
            continue

        # Setup and hold at every sampled port must agree
        print(f"{NAME}: timing: {corner}: slack in ps, netlist / model, and the netlist with OCV derates")
        print(f"{NAME}: timing: {corner}:   {'port':20s} {'setup':>19s} {'hold':>19s} {'setup, hold with OCV':>22s}")
        margin = {}
        for port in sample:
            netlist = slacks["netlist"].get(port, ["none"] * 4)
            model = slacks["model"].get(port, ["none"] * 2)
            row = f"{NAME}: timing: {corner}:   {port:20s}"
            for index, check in enumerate(("setup", "hold")):
                ours, theirs = netlist[index], model[index]
                row += f" {ours:>9s} / {theirs:>7s}"
                if ours == "none" and theirs == "none":
                    continue
                if "none" in (ours, theirs):
                    fail(stage, f"{corner} {port} {check}: a path on one side only ({ours} / {theirs})")
                    continue
                derated = netlist[index + 2]
                if derated != "none":
                    key = f"{check} at the {ports[port]}s"
                    margin[key] = max(margin.get(key, 0.0), float(theirs) - float(derated))
                difference = float(theirs) - float(ours)
                worst = max(worst, abs(difference))
                if abs(difference) > args.tolerance:
                    fail(stage, f"{corner} {port} {check}: model {theirs} ps against netlist {ours} ps, "
                         f"{difference:+.2f} ps")
            row += f" {netlist[2]:>10s}, {netlist[3]:>9s}"
            print(row, flush=True)
        report(stage, f"{corner}: the model's slack exceeds the derated netlist's by up to "
               + ", ".join(f"{value:.1f} ps in {key}" for key, value in sorted(margin.items())))

        # Hold at every port must agree as well
        # The early view carries the hold at the outputs, and a sample would
        # miss an output whose earliest path is far shorter than its latest.
        worst = max(worst, compare_hold(args, corner, ports, holds))
    report(stage, f"largest difference between model and netlist {worst:.2f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=Path("build/flow/views"))
    parser.add_argument("--work", type=Path, default=Path("build/views_test"))
    parser.add_argument("--lef", type=Path, help="abstract in place of the views' own")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty in place of the views' own at a corner")
    parser.add_argument("--early-lib", action="append", default=[], metavar="CORNER=FILE",
                        help="early Liberty in place of the views' own at a corner")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--stages", default="files,route,timing")
    parser.add_argument("--corners", default=",".join(CORNERS))
    # Model and netlist see the same clock, constraints and loads, so they can
    # differ only where an output arc is interpolated between the load points
    # 5.76 and 11.52 fF around the 10 fF load, and in rounding. That comes to
    # about 1.5 ps on the early and the late arcs, and a wrong arc is tens of
    # picoseconds off.
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.corners = args.corners.split(",")
    stages = args.stages.split(",")

    views = args.views.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    lef = (args.lef or views / "issue_scheduler.lef").resolve()
    libs = {corner: views / f"issue_scheduler_{corner}.lib" for corner in CORNERS}
    libs.update({item.split("=")[0]: Path(item.split("=", 1)[1]).resolve() for item in args.lib})
    early_libs = {corner: views / f"issue_scheduler_{corner}_early.lib" for corner in CORNERS}
    early_libs.update({item.split("=")[0]: Path(item.split("=", 1)[1]).resolve() for item in args.early_lib})
    sdcs = {mode: views / f"issue_scheduler_{mode}.sdc" for mode in ("func", "shift")}
    sdcs.update({item.split("=")[0]: Path(item.split("=", 1)[1]).resolve() for item in args.sdc})
    report("start", f"views {views}, abstract {lef}, stages {','.join(stages)}")

    ports = check_files(views, work, lef, libs, early_libs, sdcs)
    if ports is None:
        report("files", "cannot go on without the views")
    else:
        if "route" in stages:
            check_route(args, work, lef)
        if "timing" in stages:
            check_timing(args, work, views, libs, early_libs, sdcs, ports)

    for failure in failures:
        print(f"{NAME}: failed: {failure}")
    print(f"{NAME}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
