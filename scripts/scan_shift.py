#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/scan/tb_scan_shift.sv"
MODEL_FILES = ["tb/droop_sensor_pkg.sv", "views/droop_sensor_model.sv", "views/fakeregfile_32x46.v"]
CHAINS = 16
CLOCKS = ("core_clk", "ring_clk")
PHYSICAL_CELLS = ("TAPCELL*", "FILLER*", "DECAP*")
LIBERTY_GROUPS = ("AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  "OA_{vt}_SS_nldm_211120.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  "SEQ_{vt}_SS_nldm_220123.lib")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "endmodule"}

# The kit's Liberty gives clock gates no function, so each ICG master gets
# this latch. Its enable opens while CLK is low, as in the cell.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open_q;
  always @(CLK or ENA or SE)
    if (!CLK)
      open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
"""


class Chain:
    def __init__(self, index, clock, names):
        self.index = index
        self.clock = clock
        self.names = names

    @property
    def length(self):
        return len(self.names)


def log(text):
    print(f"scan_shift: {text}", flush=True)


def run(command, timeout, log_path):
    """Run a tool with its output in a log; returns (status, output)."""
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout if isinstance(expired.stdout, str) else (expired.stdout or b"").decode()
        with open(log_path, "w") as handle:
            handle.write(output)
        return f"timed out after {timeout} s", output
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
    log(f"{os.path.basename(command[0])} took {time.time() - start:.0f} s, log {os.path.relpath(log_path, ROOT)}")
    if result.returncode != 0:
        return f"exit status {result.returncode}", result.stdout
    return None, result.stdout


def read_chains(folder):
    """Read chain_NN.txt; returns (chains, problems)."""
    chains = []
    problems = []
    for index in range(CHAINS):
        path = os.path.join(folder, f"chain_{index:02d}.txt")
        if not os.path.isfile(path):
            problems.append(f"missing chain file {path}")
            continue
        clock = None
        stated = None
        names = []
        out_of_order = False
        wrong_polarity = False
        for number, line in enumerate(open(path), 1):
            text = line.strip()
            header = re.match(r"# clock (\S+), scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops$", text)
            if header:
                clock = header.group(1)
                stated = int(header.group(4))
                if int(header.group(2)) != index or int(header.group(3)) != index:
                    problems.append(f"{path}:{number}: chain {index} names other ports: {text}")
                continue
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or not fields[0].isdigit() or fields[2] not in ("0", "1"):
                problems.append(f"{path}:{number}: unparsed line: {text}")
                continue
            position = int(fields[0])
            if position != len(names) and not out_of_order:
                problems.append(f"{path}:{number}: position {position} where {len(names)} was due")
                out_of_order = True
            if int(fields[2]) != position % 2 and not wrong_polarity:
                problems.append(f"{path}:{number}: polarity {fields[2]} at position {position}, "
                                f"but every stage inverts")
                wrong_polarity = True
            names.append(fields[1].replace("\\", ""))
        if clock is None:
            problems.append(f"{path}: no clock line")
            continue
        if clock not in CLOCKS:
            problems.append(f"{path}: clock {clock} is neither of {', '.join(CLOCKS)}")
        if stated != len(names):
            problems.append(f"{path}: header states {stated} flops, file lists {len(names)}")
        if not names:
            problems.append(f"{path}: no flops")
        chains.append(Chain(index, clock, names))
    return chains, problems


def write_netlist(database, work):
    """Write a netlist of the database without its physical-only cells."""
    script = os.path.join(work, "write_netlist.tcl")
    netlist = os.path.join(work, os.path.splitext(os.path.basename(database))[0] + ".v")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\n")
        handle.write(f"write_verilog -remove_cells {{{' '.join(PHYSICAL_CELLS)}}} {netlist}\n")
    status, _ = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script], 600,
                    os.path.join(work, "write_netlist.log"))
    if status or not os.path.isfile(netlist):
        return None, f"openroad did not write {netlist}: {status or 'no file'}"
    return netlist, None


class Instance:
    def __init__(self, master, name, start, end, pins):
        self.master = master
        self.name = name
        self.start = start
        self.end = end
        self.pins = pins
        self.block = None


def read_netlist(netlist):
    """Instances of a flat netlist with their pin connections; returns (text, instances, problem)."""
    text = open(netlist).read()
    instances = []
    header = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    token = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[().,{};])")
    net = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    for found in re.finditer(r"^[ \t]*assign\b.*?;", text, re.M | re.S):
        pair = re.match(r"assign\s+" + net + r"\s*=\s*" + net + r"\s*;$", found.group(0).strip())
        if not pair:
            return text, instances, f"{netlist}: cannot read {found.group(0).strip()}"

        # Treat a plain assignment as a buffer
        instances.append(Instance("assign", "assign " + pair.group(1), found.start(), found.end(),
                                  {"Y": [pair.group(1)], "A": [pair.group(2)]}))
    for found in header.finditer(text):
        if found.group(1) in VERILOG_KEYWORDS:
            continue

        # Walk the connection list up to its closing parenthesis
        position = found.end()
        depth = 1
        pins = {}
        pin = None
        while depth:
            item = token.match(text, position)
            if not item:
                return text, instances, f"{netlist}: cannot read the connections of {found.group(2)}"
            position = item.end()
            word = item.group(1)
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 1:
                    pin = None
            elif depth == 1 and word not in (".", ","):
                pin = word
                pins[pin] = []
            elif depth == 2 and pin and word not in ("{", "}", ","):
                pins[pin].append(word)
        end = re.compile(r"\s*;").match(text, position)
        if not end:
            return text, instances, f"{netlist}: no semicolon after {found.group(2)}"
        instances.append(Instance(found.group(1), found.group(2).lstrip("\\"), found.start(), end.end(), pins))
    instances.sort(key=lambda instance: instance.start)
    return text, instances, None


def port_directions(files):
    """Directions of the ports of every module in some Verilog files."""
    directions = {"assign": {"Y": "output", "A": "input"}}
    for path in files:
        text = re.sub(r"//.*", "", open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = directions.setdefault(module.group(1), {})
            body = re.sub(r"\[[^\]]*\]", " ", module.group(2))
            declaration = r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\)\s*;)"
            for kind, names in re.findall(declaration, body, re.S):
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    if name not in ("logic", "reg", "wire", "signed", "unsigned"):
                        ports[name] = kind
    return directions


def scan_cone(instances, directions):
    """Instances in the fan-in of scan_out through scan inputs, scan enables and clocks."""
    driver = {}
    for instance in instances:
        ports = directions.get(instance.master, {})
        for pin, nets in instance.pins.items():
            if ports.get(pin) == "output":
                for net in nets:
                    driver[net] = instance
    kept = set()
    pending = [f"scan_out[{index}]" for index in range(CHAINS)]
    while pending:
        instance = driver.get(pending.pop())
        if instance is None or id(instance) in kept:
            continue
        kept.add(id(instance))
        ports = directions.get(instance.master, {})
        for pin, nets in instance.pins.items():
            if ports.get(pin) != "input" or pin in cut_pins(instance.master):
                continue
            pending.extend(nets)
    return kept


def cut_pins(master):
    """Functional inputs that scan shift must not need."""
    if master.startswith("SDF"):
        return ("D",)
    if master.startswith("ICG"):
        return ("ENA",)
    return ()


def write_netlist_copy(text, instances, kept, path):
    """Write the netlist with the kept instances, the functional inputs of the scan cone open."""
    pieces = []
    position = 0
    for instance in instances:
        pieces.append(text[position:instance.start])
        if kept is None:
            pieces.append(instance.block or text[instance.start:instance.end])
        elif id(instance) in kept:
            block = instance.block or text[instance.start:instance.end]
            for pin in cut_pins(instance.master):
                block = re.sub(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)\s*,?", "", block, count=1)
            block = re.sub(r",(\s*)\)\s*;$", r"\1);", block)
            pieces.append(block)
        position = instance.end
    pieces.append(text[position:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))


def break_chain(text, instances, chains, spec):
    """Move the scan input of one flop to the scan input of the flop ahead; returns a problem or None."""
    try:
        chain_text, position_text = spec.split(":")
        chain = chains[int(chain_text)]
        position = int(position_text)
        name = chain.names[position]
    except (ValueError, IndexError):
        return f"--break {spec} names no flop of the chains"
    named = {instance.name: instance for instance in instances}
    flop = named.get(name)
    if flop is None or not flop.pins.get("SI") or not flop.pins.get("QN"):
        return f"--break: {name} is missing or has no SI or QN connection"

    # Skip the previous flop, or loop the first flop onto itself
    if position:
        previous = named.get(chain.names[position - 1])
        if previous is None or not previous.pins.get("SI"):
            return f"--break: the flop ahead of {name} has no SI connection"
        new = previous.pins["SI"][0]
    else:
        new = flop.pins["QN"][0]
    old = flop.pins["SI"][0]
    connection = re.compile(r"\.SI\s*\(\s*[^()]*?\s*\)")
    flop.block = connection.sub(lambda match: f".SI({new} )", text[flop.start:flop.end], count=1)
    flop.pins["SI"] = [new]
    log(f"broke chain {chain.index} at position {position}: SI of {name} moved from {old} to {new}")
    return None


def cell_models(masters, work):
    """Build models of the netlist's kit cells; returns (files, problem)."""
    library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    suffixes = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    unknown = [suffix for suffix in suffixes if suffix not in FLAVOURS]
    if unknown:
        return None, f"cells of unknown flavour: {', '.join(unknown)}"

    # Combinational cells and flops from Liberty
    script = os.path.join(work, "cells.ys")
    models = os.path.join(work, "cells.v")
    with open(script, "w") as handle:
        for suffix in suffixes:
            for group in LIBERTY_GROUPS:
                path = os.path.join(library, "asap7sc7p5t_" + group.format(vt=FLAVOURS[suffix]))
                if not os.path.isfile(path):
                    return None, f"missing Liberty file {path}"
                handle.write(f"read_liberty -ignore_miss_func {path}\n")
        handle.write("opt_clean -purge\n")
        handle.write(f"write_verilog -noattr {models}\n")
    status, _ = run(["yosys", "-q", "-s", script], 300, os.path.join(work, "cells.log"))
    if status:
        return None, f"yosys could not build the cell models: {status}"

    # Clock gates and physical cells
    defined = set(re.findall(r"^module (\S+?)\(", open(models).read(), re.M))
    extra = os.path.join(work, "cells_extra.v")
    missing = []
    with open(extra, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py: clock gates and physical cells\n")
        for master in sorted(masters):
            if master in defined or "_ASAP7_75t_" not in master:
                continue
            if master.startswith("ICG"):
                handle.write(CLOCK_GATE_MODEL.format(name=master))
            elif re.match(r"(TAPCELL|FILLER|DECAP)", master):
                handle.write(f"module {master};\nendmodule\n")
            else:
                missing.append(master)
    if missing:
        return None, f"no model for {', '.join(missing)}"
    return [models, extra], None


def make_stimulus(chains, seed):
    """Cycles of (core pulse, ring pulse, scan_in bits) and the phase table."""
    generator = random.Random(seed)
    longest = max(chain.length for chain in chains)
    fill = longest + 8
    cycles = []
    phases = []

    def phase(name, count, core, ring, bit):
        phases.append((name, len(cycles), count))
        for cycle in range(count):
            cycles.append((core, ring, [bit(cycle) for _ in range(CHAINS)]))

    phase("all 0", fill, 1, 1, lambda cycle: 0)
    phase("all 1", fill, 1, 1, lambda cycle: 1)
    phase("random", fill + 64, 1, 1, lambda cycle: generator.getrandbits(1))
    phase("core_clk alone", 24, 1, 0, lambda cycle: generator.getrandbits(1))
    phase("ring_clk alone", 24, 0, 1, lambda cycle: generator.getrandbits(1))
    phase("0011", fill, 1, 1, lambda cycle: (cycle // 2) % 2)
    return cycles, phases


def expected_outputs(chain, cycles, delay):
    """Expected scan_out of a chain in each sample, None before the chain is full."""
    pulse = 0 if chain.clock == "core_clk" else 1
    shifted = []
    expected = []
    for core, ring, bits in cycles:
        edges = len(shifted)
        expected.append(shifted[edges - delay] ^ (delay & 1) if edges >= delay else None)
        if (core, ring)[pulse]:
            shifted.append(bits[chain.index])
    return expected


def best_delay(chain, cycles, samples, longest):
    """Chain length that best explains what scan_out showed."""
    best = (0, None)
    for delay in range(1, 2 * longest + 16):
        expected = expected_outputs(chain, cycles, delay)
        compared = [(want, got) for want, got in zip(expected, samples) if want is not None]
        if compared:
            share = sum(want == got for want, got in compared) / len(compared)
            best = max(best, (share, delay))
    return best


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate netlist with the stitched chains")
    source.add_argument("--odb", help="OpenROAD database to write the netlist from")
    parser.add_argument("--chains", default="build/flow/chains", help="folder of chain_NN.txt")
    parser.add_argument("--work", default="build/scan_shift", help="folder for models, logs and stimulus")
    parser.add_argument("--break", dest="break_at", metavar="CHAIN:POSITION",
                        help="move the scan input of one flop to the scan input net of the flop ahead of it")
    parser.add_argument("--full", action="store_true", help="simulate every instance, not only the scan cone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    args = parser.parse_args()

    os.chdir(ROOT)
    os.environ["TMPDIR"] = "/tmp"
    os.makedirs(args.work, exist_ok=True)
    problems = []

    # Chains
    chains, chain_problems = read_chains(args.chains)
    problems += chain_problems
    if len(chains) != CHAINS:
        return finish(problems + [f"{len(chains)} of {CHAINS} chain files read"], 0)
    flops = sum(chain.length for chain in chains)
    log(f"{CHAINS} chains, {flops} flops, from {args.chains}")

    # Netlist
    netlist = args.netlist
    if args.odb:
        if not os.path.isfile(args.odb):
            return finish(problems + [f"missing database {args.odb}"], flops)
        netlist, problem = write_netlist(args.odb, args.work)
        if problem:
            return finish(problems + [problem], flops)
    if not os.path.isfile(netlist):
        return finish(problems + [f"missing netlist {netlist}"], flops)
    text, instances, problem = read_netlist(netlist)
    if problem:
        return finish(problems + [problem], flops)
    masters = {instance.name: instance.master for instance in instances}
    log(f"{len(instances)} instances in {netlist}")

    # Chain flops against the netlist's scan flops
    listed = {}
    for chain in chains:
        for name in chain.names:
            if name in listed:
                problems.append(f"{name} is in chains {listed[name]} and {chain.index}")
            listed[name] = chain.index
            if name not in masters:
                problems.append(f"chain {chain.index}: no instance {name} in the netlist")
            elif not masters[name].startswith("SDF"):
                problems.append(f"chain {chain.index}: {name} is a {masters[name]}, not a scan flop")
    unchained = [name for name, master in masters.items() if master.startswith("SDF") and name not in listed]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are in no chain, the first {unchained[0]}")

    if args.break_at:
        problem = break_chain(text, instances, chains, args.break_at)
        if problem:
            return finish(problems + [problem], flops)

    # Cell models
    files, problem = cell_models(set(masters.values()), args.work)
    if problem:
        return finish(problems + [problem], flops)
    for path in MODEL_FILES + [BENCH]:
        if not os.path.isfile(path):
            return finish(problems + [f"missing {path}"], flops)

    # Keep the scan cone
    # Only the fan-in of scan_out through SI, SE and clock pins is simulated,
    # with the D pins of scan flops and the ENA pins of clock gates left open.
    # That takes less than half the time of --full. A flop that misses scan_en
    # then loads an unknown, so the cut can only make the check stricter.
    simulated = os.path.join(args.work, "scan_netlist.v")
    if args.full:
        write_netlist_copy(text, instances, None, simulated)
        log(f"simulating all {len(instances)} instances")
    else:
        kept = scan_cone(instances, port_directions(files + MODEL_FILES))
        write_netlist_copy(text, instances, kept, simulated)
        log(f"simulating the scan cone: {len(kept)} of {len(instances)} instances")

    # Stimulus
    cycles, phases = make_stimulus(chains, args.seed)
    stimulus = os.path.join(args.work, "stimulus.hex")
    with open(stimulus, "w") as handle:
        for core, ring, bits in cycles:
            word = (core << 17) | (ring << 16) | sum(bit << index for index, bit in enumerate(bits))
            handle.write(f"{word:05x}\n")
    for name, first, count in phases:
        log(f"phase {name}: cycles {first} to {first + count - 1}")

    # Compile and run
    image = os.path.join(args.work, "scan.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "tb_scan_shift", BENCH] + MODEL_FILES + files + [simulated]
    log("compiling with Icarus")
    status, output = run(command, 900, os.path.join(args.work, "compile.log"))
    if status:
        return finish(problems + [f"iverilog failed ({status}): {output.strip()[-400:]}"], flops)
    log(f"shifting {len(cycles)} cycles at 10 ns on both clocks")
    status, output = run(["vvp", "-n", image, f"+stimulus={stimulus}", f"+cycles={len(cycles)}"],
                         args.timeout, os.path.join(args.work, "simulation.log"))
    if status:
        return finish(problems + [f"vvp failed ({status})"], flops)

    # Samples, one a cycle, scan_out[15] first
    samples = {}
    for line in output.splitlines():
        found = re.match(r"S (\d+) ([01xz]{16})$", line.strip())
        if found:
            samples[int(found.group(1))] = found.group(2)[::-1]
    if "scan bench: done" not in output or sorted(samples) != list(range(len(cycles))):
        return finish(problems + [f"the bench gave {len(samples)} of {len(cycles)} samples"], flops)

    # Compare each chain
    longest = max(chain.length for chain in chains)
    print(f"{'chain':>5} {'clock':<9} {'length':>6} {'compared':>8} {'mismatches':>10} {'unknown':>7}")
    for chain in chains:
        expected = expected_outputs(chain, cycles, chain.length)
        shown = [samples[cycle][chain.index] for cycle in range(len(cycles))]
        compared = 0
        mismatches = 0
        unknown = 0
        for want, got in zip(expected, shown):
            if want is None:
                continue
            compared += 1
            if got not in "01":
                unknown += 1
            elif int(got) != want:
                mismatches += 1
        print(f"{chain.index:>5} {chain.clock:<9} {chain.length:>6} {compared:>8} {mismatches:>10} {unknown:>7}")
        if compared < 3 * chain.length:
            problems.append(f"chain {chain.index}: only {compared} bits compared")
        if unknown:
            problems.append(f"chain {chain.index}: scan_out unknown in {unknown} samples after the flush")
        if mismatches:
            known = [int(bit) if bit in "01" else None for bit in shown]
            share, delay = best_delay(chain, cycles, known, longest)
            problems.append(f"chain {chain.index}: {mismatches} of {compared} bits differ; the data fits a "
                            f"length of {delay} best ({share:.0%} of bits), the file gives {chain.length}")
    return finish(problems, flops)


def finish(problems, flops):
    for problem in problems:
        log(f"FAIL: {problem}")
    if problems:
        print("scan_shift: FAIL", flush=True)
        return 1
    print(f"scan_shift: PASS ({CHAINS} chains, {flops} flops)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
