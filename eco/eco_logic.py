# Functional ECO on the routed database

import argparse
import gzip
import json
import os
import random
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--old-netlist", required=True)
parser.add_argument("--new-netlist", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()

SIGNATURE_BITS = 16384
PREFIX = "eco_"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_L"
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SE", "SI"}
FILL_PREFIX = "FILLER"

os.makedirs(args.work, exist_ok=True)


def say(text):
    print(f"eco_logic: {text}", flush=True)


def fail(text):
    print(f"eco_logic: ERROR {text}", flush=True)
    sys.exit(1)


# Read the cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = body[pin.end():]
                next_pin = re.search(r"\bpin\s*\(", following)
                pin_text = following[:next_pin.start() if next_pin else len(following)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_text)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_text)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# Turn a Liberty function into a Python expression over the pin values
def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    return compile(f"({expression}) & MASK", function, "eval")


# Read a netlist written by Yosys
def normal_net(text):
    text = text.strip()
    match = re.match(r"^\\(\S+)\s*(\[\d+\])?$", text)
    if match:
        return match.group(1) + (match.group(2) or "")
    return text.replace(" ", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+?);", text, re.M):
        direction, name = match.group(1), match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", body):
            pins[pin.group(1)] = normal_net(pin.group(2))
        cells[name] = (master, pins)
    return ports, cells


liberty = read_liberty(args.liberty)
functions = {}
for cell_name, cell in liberty.items():
    for pin_name, (direction, function) in cell["pins"].items():
        if direction == "output" and function is not None and not cell["sequential"]:
            functions[(cell_name, pin_name)] = compile_function(function)
say(f"read {len(liberty)} cells from {len(args.liberty)} Liberty files")


# Register names without the suffix that synthesis adds for the flop type
# The database escapes the brackets of bus bits in instance names
def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# A cell is combinational when it holds no state and every output has a function
def is_combinational(master):
    cell = liberty.get(master)
    if cell is None or cell["sequential"]:
        return False
    return all(function is not None for direction, function in cell["pins"].values() if direction == "output")


def output_pins(master):
    return [pin for pin, (direction, _) in liberty[master]["pins"].items() if direction == "output"] \
        if master in liberty else []


# Index a netlist: drivers, leaves and endpoints
class Netlist:
    def __init__(self, path):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in liberty:
                fail(f"{path}: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                if pin in output_pins(master):
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if not is_combinational(master):
                self.registers[register_key(name)] = name

    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            if re.match(r"^1'[bh]0$", net):
                return "const0"
            if re.match(r"^1'[bh]1$", net):
                return "const1"
            return f"undriven:{net}"
        name, pin = source
        if name == "port":
            return f"port:{pin}"
        master = self.cells[name][0]
        if is_combinational(master):
            return None
        return f"cell:{register_key(name)}/{pin}"

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.cells.items():
            if is_combinational(master):
                continue
            for pin, net in pins.items():
                if liberty[master]["pins"].get(pin, ("", None))[0] != "input":
                    continue
                if pin in SCAN_PINS:
                    continue
                points[f"{register_key(name)}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[f"port:{port}"] = port
        return points

    def cone(self, net, cells, stop=None):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf_key(current) is not None:
                continue
            if stop is not None and stop(current):
                continue
            name, _ = self.driver[current]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            for pin, input_net in pins.items():
                if liberty[master]["pins"][pin][0] == "input":
                    stack.append(input_net)
        return cells


# Evaluate a net's function on random leaf values
def leaf_value(key):
    if key == "const0":
        return 0
    if key == "const1":
        return (1 << SIGNATURE_BITS) - 1
    return random.Random(key).getrandbits(SIGNATURE_BITS)


def signature(netlist, net, memo):
    stack = [net]
    mask = (1 << SIGNATURE_BITS) - 1
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = netlist.leaf_key(current)
        if key is not None:
            memo[current] = leaf_value(key)
            stack.pop()
            continue
        name, out_pin = netlist.driver[current]
        master, pins = netlist.cells[name]
        inputs = [(pin, pins[pin]) for pin in pins if liberty[master]["pins"][pin][0] == "input"]
        waiting = [input_net for _, input_net in inputs if input_net not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        value = {pin: memo[input_net] for pin, input_net in inputs}
        memo[current] = eval(functions[(master, out_pin)], {"value": value, "MASK": mask})
        stack.pop()
    return memo[net]


# Leaves that a net depends on
def support(netlist, net, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        key = netlist.leaf_key(current)
        if key is not None:
            memo[current] = frozenset([key])
            stack.pop()
            continue
        name, _ = netlist.driver[current]
        master, pins = netlist.cells[name]
        inputs = [pins[pin] for pin in pins if liberty[master]["pins"][pin][0] == "input"]
        waiting = [input_net for input_net in inputs if input_net not in memo]
        if waiting:
            stack.extend(waiting)
            continue
        memo[current] = frozenset().union(*[memo[input_net] for input_net in inputs]) if inputs else frozenset()
        stack.pop()
    return memo[net]


# Clock pins are compared by their source, not by function
def clock_source(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return f"undriven:{net}"
    name, pin = source
    if name == "port":
        return f"port:{pin}"
    master = netlist.cells[name][0]
    if is_combinational(master):
        inputs = [n for p, n in netlist.cells[name][1].items() if liberty[master]["pins"][p][0] == "input"]
        return f"{master}(" + ",".join(clock_source(netlist, n) for n in inputs) + ")"
    return f"cell:{register_key(name)}/{pin}"


say(f"reading {args.old_netlist} and {args.new_netlist}")
old = Netlist(args.old_netlist)
new = Netlist(args.new_netlist)
old_points = old.endpoints()
new_points = new.endpoints()
say(f"{len(old.cells)} cells and {len(old_points)} endpoints before, {len(new.cells)} and {len(new_points)} after")

# Compare every endpoint's function
old_memo = {}
new_memo = {}
old_support = {}
new_support = {}
changed = []
added = []
removed = []
for point, new_net in sorted(new_points.items()):
    if point not in old_points:
        added.append(point)
        continue
    old_net = old_points[point]
    if point.endswith("/CLK") or point.endswith("/clk"):
        if clock_source(old, old_net) != clock_source(new, new_net):
            changed.append(point)
        continue
    # A change that random vectors rarely reach, such as a new term in a
    # decoded write enable, still changes the leaves that the cone reads.
    if signature(old, old_net, old_memo) != signature(new, new_net, new_memo) \
            or support(old, old_net, old_support) != support(new, new_net, new_support):
        changed.append(point)
for point in sorted(old_points):
    if point not in new_points:
        removed.append(point)
say(f"{len(changed)} endpoints changed, {len(added)} added, {len(removed)} removed "
    f"(random simulation over {SIGNATURE_BITS} vectors)")
for label, points in (("changed", changed), ("added", added), ("removed", removed)):
    for point in points:
        say(f"  {label} {point}")

added_registers = sorted({register_key(p.split("/")[0]) for p in added if not p.startswith("port:")})
removed_registers = sorted({register_key(p.split("/")[0]) for p in removed if not p.startswith("port:")}
                           - set(new.registers))
added_registers = [r for r in added_registers if r not in old.registers]
if any(p.startswith("port:") for p in added + removed):
    fail("the ports differ between the two netlists")


# Open the start database
db = odb.dbDatabase.create()
odb.read_db(db, args.start)
block = db.getChip().getBlock()
dbu = db.getTech().getDbUnitsPerMicron()
say(f"read {args.start}: {len(block.getInsts())} instances")

db_register = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master in liberty and not is_combinational(master):
        db_register[register_key(inst.getName())] = inst
for key in old.registers:
    if key not in db_register:
        fail(f"register {key} of the released synthesis is not in the database")


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def db_combinational(inst):
    master = inst.getMaster()
    return not master.isBlock() and is_combinational(master.getName())


# Find the database's pins of each endpoint
def endpoint_iterm(point):
    if point.startswith("port:"):
        return None
    key, pin = point.rsplit("/", 1)
    inst = db_register.get(key)
    if inst is None:
        fail(f"endpoint {point} has no instance in the database")
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(f"endpoint {point} has no pin {pin} in the database")
    return iterm


# Collect the old logic: the cones of the changed and removed endpoints
def db_cone(net, cells):
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        if current.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for iterm in current.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if not db_combinational(inst) or inst.getName() in cells:
                continue
            cells[inst.getName()] = inst
            for pin in inst.getITerms():
                if pin.isInputSignal() and pin.getNet() is not None:
                    stack.append(pin.getNet())
    return cells


# Reuse released gates that already compute a net of the new logic
# A net of the new synthesis with the same function of the same registers
# and ports as a net of the released synthesis is taken from the database
# instead of being built again. A function with fewer than 64 ones or zeros
# in its signature is too near a constant to be told apart, so it is never
# matched, and the two nets must read the same leaves.
def usable(value):
    ones = bin(value).count("1")
    return 64 <= ones <= SIGNATURE_BITS - 64


old_by_signature = {}
for name, (master, pins) in old.cells.items():
    if not is_combinational(master):
        continue
    for pin in output_pins(master):
        if pin in pins:
            value = signature(old, pins[pin], old_memo)
            if usable(value):
                old_by_signature.setdefault(value, []).append((pins[pin], name, pin))


def database_net(old_net, driver, pin):
    net = block.findNet(database_name(old_net))
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and register_key(iterm.getInst().getName()) == register_key(driver) \
                and iterm.getMTerm().getName() == pin:
            return net
    return None


reuse = {}


def reusable(netlist_net):
    value = signature(new, netlist_net, new_memo)
    if not usable(value):
        return False
    for old_net, driver, pin in old_by_signature.get(value, []):
        if support(old, old_net, old_support) != support(new, netlist_net, new_support):
            continue
        net = database_net(old_net, driver, pin)
        if net is not None:
            reuse[netlist_net] = net.getName()
            return True
    return False


new_cells = set()
for point in changed + added:
    if point.endswith("/CLK"):
        continue
    new.cone(new_points[point], new_cells, reusable)
say(f"{len(new_cells)} new cells from {args.new_netlist}, {len(reuse)} nets taken from the database")

old_cells = {}
rewired_pins = set()
for point in changed + removed:
    if point.endswith("/CLK"):
        continue
    if point.startswith("port:"):
        net = block.findBTerm(point[5:]).getNet()
    else:
        iterm = endpoint_iterm(point)
        net = iterm.getNet()
        rewired_pins.add((iterm.getInst().getName(), iterm.getMTerm().getName()))
    db_cone(net, old_cells)
removed_instances = {key: db_register[key] for key in removed_registers}
needed = {}
for net_name in reuse.values():
    db_cone(block.findNet(net_name), needed)
for name in needed:
    old_cells.pop(name, None)
say(f"{len(old_cells)} cells in the old cones before sharing is taken out")

# Keep the cells that also drive logic outside the change
def drives_outside(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        for port in net.getBTerms():
            if port.getIoType() == "OUTPUT" and f"port:{port.getName()}" not in changed:
                return True
        for load in net.getITerms():
            load_inst = load.getInst()
            if load.isOutputSignal() or load_inst.getName() in old_cells:
                continue
            if (load_inst.getName(), load.getMTerm().getName()) in rewired_pins:
                continue
            if register_key(load_inst.getName()) in removed_instances:
                continue
            return True
    return False


while True:
    kept = [name for name, inst in old_cells.items() if drives_outside(inst)]
    if not kept:
        break
    for name in kept:
        del old_cells[name]
say(f"{len(old_cells)} old cells to remove, {len(removed_instances)} registers to remove")


# Collect the new logic


# Nets of the database that stand for the new netlist's leaves
def leaf_net(key):
    if key.startswith("port:"):
        return block.findBTerm(key[5:]).getNet()
    reference, pin = key[5:].rsplit("/", 1)
    inst = db_register.get(reference)
    if inst is None:
        return None
    return inst.findITerm(pin).getNet()


created_nets = {}
touched_nets = set()


def new_net(name):
    if name not in created_nets:
        net = odb.dbNet_create(block, database_name(PREFIX + name))
        if net is None:
            fail(f"cannot create net {PREFIX + name}")
        created_nets[name] = net
    return created_nets[name]


def map_net(netlist_net):
    if netlist_net in reuse:
        touched_nets.add(reuse[netlist_net])
        return block.findNet(reuse[netlist_net])
    key = new.leaf_key(netlist_net)
    if key is None:
        return new_net(netlist_net)
    if key in ("const0", "const1") or key.startswith("undriven:"):
        fail(f"net {netlist_net} is {key}; synthesis must tie every constant")
    if key.startswith("cell:"):
        reference = key[5:].rsplit("/", 1)[0]
        if reference in added_registers:
            return new_net(netlist_net)
    net = leaf_net(key)
    if net is None:
        fail(f"leaf {key} has no net in the database")
    touched_nets.add(net.getName())
    return net


# Remove the old logic
for name, inst in list(old_cells.items()) + list(removed_instances.items()):
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
            touched_nets.add(iterm.getNet().getName())
removed_names = sorted(list(old_cells) + [inst.getName() for inst in removed_instances.values()])
removed_chain_members = []
removed_scan_inputs = {}
for key, inst in removed_instances.items():
    if inst.findITerm("SI") is not None and inst.findITerm("SI").getNet() is not None:
        removed_chain_members.append((inst.getName().replace("\\", ""), inst))
        removed_scan_inputs[inst.getName().replace("\\", "")] = inst.findITerm("SI").getNet().getName()
removed_places = {name: center(block.findInst(name)) for name in removed_names}
for name in removed_names:
    odb.dbInst_destroy(block.findInst(name))

# Add the new cells
created = {}
for name in sorted(new_cells):
    master_name, pins = new.cells[name]
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, database_name(PREFIX + name))
    if inst is None:
        fail(f"cannot create {PREFIX + name}")
    created[name] = inst
    for pin, net in pins.items():
        inst.findITerm(pin).connect(map_net(net))
for key in added_registers:
    name = new.registers[key]
    master_name, pins = new.cells[name]
    scan = master_name == PLAIN_FLOP
    master = db.findMaster(SCAN_FLOP if scan else master_name)
    inst = odb.dbInst_create(block, master, database_name(name))
    created[name] = inst
    db_register[key] = inst
    for pin, net in pins.items():
        if pin in CLOCK_PINS:
            continue
        inst.findITerm(pin).connect(map_net(net))

# Connect the changed endpoints
for point in changed:
    if point.endswith("/CLK"):
        fail(f"clock of {point} changed; the ECO does not rebuild the clock tree")
    if point.startswith("port:"):
        port = block.findBTerm(point[5:])
        driver = new.driver[point[5:]]
        if driver[0] not in created:
            fail(f"{point} is driven straight from {driver[0]}; the ECO handles only a new gate there")
        if driver[0] in created:
            port_net = port.getNet()
            for iterm in port_net.getITerms():
                if iterm.isOutputSignal():
                    fail(f"{point} is still driven by {iterm.getInst().getName()}")
            source = created_nets.pop(point[5:], None)
            inst = created[driver[0]]
            inst.findITerm(driver[1]).disconnect()
            inst.findITerm(driver[1]).connect(port_net)
            if source is not None:
                for iterm in list(source.getITerms()):
                    iterm.disconnect()
                    iterm.connect(port_net)
                odb.dbNet_destroy(source)
            touched_nets.add(port_net.getName())
        continue
    iterm = endpoint_iterm(point)
    key = point.rsplit("/", 1)[0]
    net = map_net(new_points[point])
    iterm.disconnect()
    iterm.connect(net)
    touched_nets.add(net.getName())


# Clock and scan pins of the added registers
# An added flop takes the leaf clock net of the nearest flop that has the
# same clock in the released synthesis, and goes into the scan chain of its
# clock beside that flop.
def clock_peers(source):
    peers = []
    for key, name in old.registers.items():
        master, pins = old.cells[name]
        if "CLK" in pins and key in db_register and clock_source(old, pins["CLK"]) == source:
            peers.append(db_register[key])
    return peers


# Place every new cell beside what it connects to
def connected_points(inst):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) > 24:
            continue
        for other in net.getITerms():
            other_inst = other.getInst()
            if other_inst.getName() == inst.getName():
                continue
            if other_inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED") and other_inst.getName() not in placed_new:
                points.append(center(other_inst))
            elif other_inst.getName() in placed_new:
                points.append(placed_new[other_inst.getName()])
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                box = pin.getBBox()
                points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    return points


placed_new = {}
fallback = [sum(p[0] for p in removed_places.values()) / max(1, len(removed_places)),
            sum(p[1] for p in removed_places.values()) / max(1, len(removed_places))]
for round_index in range(8):
    for name, inst in created.items():
        points = connected_points(inst)
        if points:
            placed_new[inst.getName()] = (sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points))
        elif inst.getName() not in placed_new:
            placed_new[inst.getName()] = tuple(fallback)

# Hook up clock and scan for the added flops
chain_files = sorted(f for f in os.listdir(args.chains) if re.match(r"chain_\d+\.txt$", f))
chains = {}
for file_name in chain_files:
    with open(os.path.join(args.chains, file_name)) as handle:
        lines = handle.read().splitlines()
    clock = re.search(r"# clock (\S+),", "\n".join(lines)).group(1)
    names = [line.split()[1].replace("\\", "") for line in lines if re.match(r"^\d+ \S+ [01]$", line)]
    chains[file_name] = {"clock": clock, "names": names, "header": lines[0]}

def plain(inst):
    return inst.getName().replace("\\", "")


by_plain = {plain(inst): inst for inst in block.getInsts() if not db_combinational(inst)}
for key in added_registers:
    name = new.registers[key]
    inst = created[name]
    pins = new.cells[name][1]
    source = clock_source(new, pins["CLK"])
    peers = clock_peers(source)
    if not peers:
        fail(f"no released flop shares the clock {source} of {name}")
    here = placed_new[inst.getName()]
    nearest = min(peers, key=lambda peer: (center(peer)[0] - here[0]) ** 2 + (center(peer)[1] - here[1]) ** 2)
    clock_net = nearest.findITerm("CLK").getNet()
    inst.findITerm("CLK").connect(clock_net)
    touched_nets.add(clock_net.getName())
    if inst.getMaster().getName() != SCAN_FLOP:
        say(f"added {name} ({inst.getMaster().getName()}) on clock net {clock_net.getName()}, not in a chain")
        continue
    inst.findITerm("SE").connect(nearest.findITerm("SE").getNet())
    touched_nets.add(nearest.findITerm("SE").getNet().getName())
    # Insert the flop after a chain member of the same clock near it
    chain_name = None
    for file_name, chain in chains.items():
        members = [m for m in chain["names"] if register_key(m) in db_register]
        if plain(nearest) in chain["names"]:
            chain_name = file_name
    if chain_name is None:
        fail(f"{nearest.getName()} is in no chain")
    chain = chains[chain_name]
    position = chain["names"].index(plain(nearest))
    if position == len(chain["names"]) - 1:
        position -= 1
    before = by_plain[chain["names"][position]]
    after = by_plain[chain["names"][position + 1]]
    link = after.findITerm("SI").getNet()
    inst.findITerm("SI").connect(link)
    after.findITerm("SI").disconnect()
    after.findITerm("SI").connect(inst.findITerm("QN").getNet())
    touched_nets.add(link.getName())
    touched_nets.add(inst.findITerm("QN").getNet().getName())
    chain["names"].insert(position + 1, name)
    by_plain[name] = inst
    say(f"added {name} on clock net {clock_net.getName()}, chained after {before.getName()} in {chain_name}")

# Close the chains around removed flops
# The next flop's scan input takes the removed flop's scan input net, and
# the gates left without loads on the old hop are swept below.
for key, inst in removed_chain_members:
    for file_name, chain in chains.items():
        if key not in chain["names"]:
            continue
        position = chain["names"].index(key)
        if position == len(chain["names"]) - 1:
            fail(f"removed flop {key} ends {file_name}")
        after = by_plain[chain["names"][position + 1]]
        after.findITerm("SI").disconnect()
        after.findITerm("SI").connect(block.findNet(removed_scan_inputs[key]))
        touched_nets.add(removed_scan_inputs[key])
        chain["names"].pop(position)
        say(f"closed {file_name} around {key}")

# Sweep gates whose outputs drive nothing
swept = []
while True:
    dead = []
    for net_name in list(touched_nets):
        net = block.findNet(net_name)
        if net is None:
            continue
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not db_combinational(inst) or inst.getName() in dead:
                continue
            # A cell with an open output, such as a clock tree's dummy load, is left alone
            outputs = [i.getNet() for i in inst.getITerms() if i.isOutputSignal()]
            if outputs and all(o is not None and len([l for l in o.getITerms() if l.isInputSignal()]) == 0
                               and len(o.getBTerms()) == 0 for o in outputs):
                dead.append(inst.getName())
    if not dead:
        break
    for name in dead:
        inst = block.findInst(name)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND"):
                touched_nets.add(iterm.getNet().getName())
        if name.startswith(PREFIX):
            fail(f"new gate {name} drives nothing")
        swept.append(name)
        odb.dbInst_destroy(inst)
say(f"swept {len(swept)} gates left without loads")
removed_names += swept

# Legalize on the sites of fill cells
# Every empty site of the released layout holds fill, and sites under
# blockages and halos hold none, so runs of fill are where a cell may go.
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows[box.yMin()] = (box.xMin(), box.xMax(), row.getSite().getWidth(), row.getOrient(), box.yMax() - box.yMin())
fill_by_row = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(FILL_PREFIX):
        box = inst.getBBox()
        fill_by_row.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
free = {}
for y, fills in fill_by_row.items():
    fills.sort(key=lambda item: item[0])
    spans = []
    for start, end, _ in fills:
        if spans and spans[-1][1] == start:
            spans[-1][1] = end
        else:
            spans.append([start, end])
    free[y] = spans

removed_fill = []
placements = {}
for name, inst in sorted(created.items()):
    target_x, target_y = placed_new[inst.getName()]
    width = inst.getMaster().getWidth()
    best = None
    for y in sorted(free, key=lambda row_y: abs(row_y + rows[row_y][4] / 2 - target_y)):
        x_min, x_max, site, orient, height = rows[y]
        dy = abs(y + height / 2 - target_y)
        if best is not None and dy >= best[0]:
            break
        for index, (start, end) in enumerate(free[y]):
            if end - start < width:
                continue
            x = x_min + round((target_x - width / 2 - x_min) / site) * site
            x = min(max(x, start), end - width)
            distance = abs(x + width / 2 - target_x) + dy
            if best is None or distance < best[0]:
                best = (distance, x, y, orient, index)
    if best is None:
        fail(f"no free sites for {inst.getName()}")
    distance, x, y, orient, index = best
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    start, end = free[y][index]
    free[y][index:index + 1] = [span for span in ([start, x], [x + width, end]) if span[1] > span[0]]
    placements[inst.getName()] = [round(x / dbu, 3), round(y / dbu, 3), round(distance / dbu, 3)]
    for fill_start, fill_end, fill in list(fill_by_row[y]):
        if fill_start < x + width and fill_end > x:
            removed_fill.append(fill.getName())
            fill_by_row[y].remove((fill_start, fill_end, fill))
            odb.dbInst_destroy(fill)
say(f"placed {len(created)} cells on fill sites, removed {len(removed_fill)} fill cells")

# Drop nets left without pins
dropped = 0
for net in list(block.getNets()):
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
        touched_nets.discard(net.getName())
        odb.dbNet_destroy(net)
        dropped += 1
for net in created_nets.values():
    touched_nets.add(net.getName())
touched_nets = {n for n in touched_nets if block.findNet(n) is not None}

# Write the chains, the database and the change list
chains_out = os.path.join(args.work, "chains_cts")
os.makedirs(chains_out, exist_ok=True)
for file_name, chain in chains.items():
    number = int(re.search(r"\d+", file_name).group(0))
    count = len(chain["names"])
    with open(os.path.join(chains_out, file_name), "w") as handle:
        handle.write(chain["header"].replace("flow/restitch.tcl", "eco/eco_logic.py") + "\n")
        handle.write(f"# clock {chain['clock']}, scan_in[{number}] to scan_out[{number}], {count} flops\n")
        handle.write(f"# scan_out shows the bit from scan_in inverted {count} times\n")
        handle.write("# position instance inverted\n")
        for index, name in enumerate(chain["names"]):
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            handle.write(f"{index} {escaped} {index % 2}\n")

odb.write_db(db, args.out)
summary = {
    "endpoints_changed": changed,
    "endpoints_added": added,
    "endpoints_removed": removed,
    "registers_added": added_registers,
    "registers_removed": removed_registers,
    "cells_removed": removed_names,
    "cells_added": sorted(inst.getName() for inst in created.values()),
    "fill_removed": removed_fill,
    "nets_touched": sorted(touched_nets),
    "nets_dropped": dropped,
    "placement_um": placements,
}
with open(os.path.join(args.work, "eco_logic.json"), "w") as handle:
    json.dump(summary, handle, indent=1, sort_keys=True)
with open(os.path.join(args.work, "eco_cells.txt"), "w") as handle:
    handle.write("\n".join(sorted(inst.getName() for inst in created.values())) + "\n")
with open(os.path.join(args.work, "eco_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(touched_nets)) + "\n")
say(f"removed {len(removed_names)} cells, added {len(created)}, {len(touched_nets)} nets to route, "
    f"{dropped} empty nets dropped")
say(f"wrote {args.out}")
