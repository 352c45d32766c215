#!/usr/bin/env python3
# Scheduler case generator

import argparse
import filecmp
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import scheduler_model as model  # noqa: E402
import stream as streams  # noqa: E402
import timing  # noqa: E402

ROOT = os.path.dirname(HERE)
COMMAND = "python3 model/make_cases.py"
CASES = ("workload", "random", "random2", "directed")


def source(stream, percent, distance=8, kinds=("single",)):
    """A recent result with the given chance, else an old ready tag."""
    if stream.random.chance(percent):
        if stream.random.chance(15):
            distance = streams.WINDOW - 10
        producer = stream.recent_producer(distance, kinds)
        if producer is not None:
            return producer
    return "old"


# Sustained workload

def settle_groups(op):
    """Groups a result needs to wake when every group dispatches in one cycle."""
    if op.port_class == model.CLASS_MUL:
        return 3
    if op.port_class == model.CLASS_ADDR:
        return op.latency + 3
    return 1


def timely(stream, percent):
    """A result that has woken by the time this group is written, or an old tag."""
    if stream.random.chance(percent):
        now = len(stream.groups)
        candidates = [op for op in stream.program[-24:]
                      if op.dst_valid and not op.private and op.group is not None
                      and stream.last_writer.get(op.dst) is op
                      and now - op.group >= settle_groups(op)]
        if candidates:
            return stream.random.choice(candidates)
    return "old"


def timely_flags(stream):
    now = len(stream.groups)
    for op in reversed(stream.program[-40:]):
        if (op.fdst_write and op.group is not None and now - op.group >= op.latency + 3
                and stream.last_flags_writer.get(op.fdst) is op):
            return op
    return streams.FLAGS_TAGS - 1


def workload_alu(stream):
    count = stream.random.weighted([(40, 1), (60, 2)])
    return stream.alu([timely(stream, 30) for _ in range(count)])


def workload_group(stream, shape):
    ops = []
    for item in shape:
        if item == "A":
            ops.append(workload_alu(stream))
        elif item == "C":
            ops.append(stream.alu(["old", timely(stream, 30)], dst=stream.random.chance(50),
                                  writes_flags=True, latency=1))
        elif item == "B":
            ops.append(stream.branch(flags=timely_flags(stream)))
        elif item == "M":
            ops.append(stream.multiply([timely(stream, 30), "old"]))
        elif item == "L":
            ops.append(stream.load([timely(stream, 20)], latency=stream.random.weighted(
                [(70, 4), (20, 3), (10, 5)])))
        elif item == "S":
            ops.append(stream.store(["old", timely(stream, 40)]))
    stream.group(ops)
    return ops


def peak_stretch(stream):
    """Address micro-ops wait on one load while the ALU banks keep flowing."""
    stream.comment("address banks wait on one load, then all six banks issue")
    head = [workload_alu(stream), workload_alu(stream)]
    base = stream.load(["old"], latency=9)
    head += [base, stream.store(["old", "old"])]
    stream.group(head)
    for number in range(2):
        ops = [workload_alu(stream), workload_alu(stream)]
        if number % 2:
            ops += [stream.store([base, "old"]), stream.load([base], latency=4)]
        else:
            ops += [stream.load([base], latency=3), stream.store(["old", base])]
        stream.group(ops)
    for _ in range(12):
        workload_group(stream, "AAAA")


def make_workload():
    stream = streams.Stream(0x3A51)
    mixed = ["AACB", "AALS", "AAAM", "LASA", "AACB", "AMLS", "AAAM", "ALAL",
             "AACB", "BMLS", "AAAM", "SAAL"]

    stream.comment("branch and multiply groups alternating")
    for number in range(80):
        workload_group(stream, "AACB" if number % 2 == 0 else "AAAM")
    for _ in range(3):
        stream.comment("mixed groups feeding all six banks")
        for number in range(36):
            workload_group(stream, mixed[number % len(mixed)])
        peak_stretch(stream)
    stream.comment("branch and multiply groups alternating")
    for number in range(60):
        workload_group(stream, "AACB" if number % 2 == 0 else "AAAM")
    return stream


# Random mixes

def random_producer(stream, variant):
    sources = [source(stream, 55, 12, ("single", "load", "mul")),
               source(stream, 40, 12, ("single", "load", "mul"))]
    if variant == "plain":
        return stream.alu(sources[:stream.random.weighted([(30, 1), (70, 2)])])
    if variant == "flags write":
        if stream.flags_tag_free():
            return stream.alu(sources, writes_flags=True)
        return stream.alu(sources)
    if variant == "flags read":
        return stream.alu(sources, flags="latest")
    if variant == "three sources":
        return stream.alu(sources + ["old"])
    if variant == "load":
        return stream.load(sources[:1])
    return stream.multiply(sources)


def random_select(stream, producer):
    cond = stream.random.weighted([(85, None), (8, model.COND_AL), (7, model.COND_NV)])
    flags = "latest"
    if stream.random.chance(20) and stream.last_flags_writer:
        flags = stream.random.choice(sorted(stream.last_flags_writer))
    other = source(stream, 50, 12, ("single", "load", "mul"))
    if stream.random.chance(3):
        operands = [producer, producer]
    elif stream.random.chance(50):
        operands = [producer, other]
    else:
        operands = [other, producer]
    writes_flags = stream.random.chance(2) and stream.flags_tag_free()
    return stream.select(operands[0], operands[1], flags=flags, cond=cond,
                         writes_flags=writes_flags)


def random_single(stream, choice):
    near = ("single", "load", "mul")
    if choice == "alu":
        count = stream.random.weighted([(25, 1), (65, 2), (10, 3)])
        writes_flags = stream.random.chance(15) and stream.flags_tag_free()
        flags = "latest" if stream.random.chance(5) else None
        return stream.alu([source(stream, 55, 12, near) for _ in range(count)],
                          dst=not writes_flags or stream.random.chance(50),
                          writes_flags=writes_flags, flags=flags)
    if choice == "load":
        return stream.load([source(stream, 30, 12, near)] +
                           (["old"] if stream.random.chance(30) else []))
    if choice == "store":
        return stream.store([source(stream, 20, 12, near), source(stream, 50, 12, near)])
    if choice == "branch":
        if stream.random.chance(70):
            return stream.branch(flags="latest")
        return stream.branch([source(stream, 60, 12, near)], flags=None)
    count = stream.random.weighted([(80, 2), (20, 3)])
    return stream.multiply([source(stream, 50, 12, near) for _ in range(count)])


def make_random(seed, target):
    stream = streams.Stream(seed, random_idle_fields=True)
    current = []
    size = 4

    def place(op):
        nonlocal current, size
        current.append(op)
        if len(current) == size:
            emit()

    def emit():
        nonlocal current, size
        positions = None
        if len(current) < 4 and not any(op.select for op in current) and stream.random.chance(40):
            positions = stream.random_positions(len(current))
        stream.group(current, positions)
        current = []
        size = stream.random.weighted([(8, 1), (10, 2), (17, 3), (65, 4)])

    while len(stream.program) < target:
        choice = stream.random.weighted([(40, "alu"), (15, "load"), (8, "store"), (8, "branch"),
                                         (6, "mul"), (20, "pair")])
        if choice == "pair":
            variant = stream.random.weighted([(60, "plain"), (8, "flags write"), (7, "flags read"),
                                              (7, "three sources"), (9, "load"), (9, "mul")])
            producer = random_producer(stream, variant)
            place(producer)
            place(random_select(stream, producer))
        else:
            place(random_single(stream, choice))
    if current:
        stream.group(current)
    return stream


# Directed sequences

def padding(stream, groups=2):
    for _ in range(groups):
        stream.group([stream.alu(["old", "old"]) for _ in range(4)])


def drain(stream, groups=4):
    """Groups that leave the ALU banks idle, so that their backlog drains."""
    for _ in range(groups):
        stream.group([stream.store(["old", "old"])])


def directed_flags_first(stream):
    stream.comment("flags reader as the first micro-op, resolved from the reset flags value")
    stream.group([stream.select("old", "old", flags=7, cond=0), stream.alu(["old"])])
    slow = stream.load(["old"], latency=14)
    stream.group([slow])
    stream.comment("reset flags value picks the slow operand (NE on NZCV 0000)")
    stream.group([stream.select(slow, "old", flags=9, cond=1)])


def directed_chains(stream):
    stream.comment("back-to-back single-cycle chains")
    previous = stream.alu(["old"])
    ops = [previous]
    for _ in range(3):
        previous = stream.alu([previous, "old"])
        ops.append(previous)
    stream.group(ops)
    for _ in range(3):
        ops = []
        for _ in range(4):
            previous = stream.alu(["old", previous])
            ops.append(previous)
        stream.group(ops)
    stream.comment("two chains crossing every cycle")
    left = stream.alu(["old"])
    right = stream.alu(["old"])
    stream.group([left, right])
    for _ in range(4):
        new_left = stream.alu([right, "old"])
        new_right = stream.alu([left, new_left])
        left, right = new_left, new_right
        stream.group([left, right])


def directed_fusion(stream):
    slow = stream.load(["old"], latency=12)
    true_flags = stream.alu(["old", "old"], dst=False, writes_flags=True, nzcv=0b0100)
    stream.group([slow, true_flags])
    padding(stream)

    stream.comment("fused pair, producer on the true operand, condition true")
    producer = stream.alu([slow, "old"])
    stream.group([producer, stream.select(producer, "old", flags=true_flags, cond=0)])

    slow = stream.load(["old"], latency=11)
    stream.group([slow])
    stream.comment("fused pair, producer on the true operand, condition false")
    producer = stream.alu(["old", "old"])
    stream.group([producer, stream.select(producer, slow, flags=true_flags, cond=1)])

    slow = stream.load(["old"], latency=10)
    greater = stream.alu(["old", "old"], dst=False, writes_flags=True, nzcv=0b0000, latency=3)
    stream.group([slow, greater])
    stream.comment("fused pair, producer on the false operand, condition inverted (GT to LE)")
    filler = stream.alu(["old"])
    producer = stream.alu(["old", "old"])
    stream.group([filler, producer, stream.select(slow, producer, flags=greater, cond=12)])

    slow = stream.load(["old"], latency=13)
    stream.group([slow])
    stream.comment("fused pair, producer on the false operand, inverted condition true")
    fillers = [stream.alu(["old"]), stream.alu(["old"])]
    producer = stream.alu([slow])
    stream.group(fillers + [producer, stream.select("old", producer, flags=true_flags, cond=1)])

    stream.comment("fused pair and a dependent of its result")
    producer = stream.alu(["old", "old"])
    fused = stream.select("old", producer, flags=true_flags, cond=4)
    stream.group([producer, fused, stream.alu([fused]), stream.alu(["old", fused])])


def directed_never_fused(stream):
    slow = stream.load(["old"], latency=9)
    stream.group([slow])

    stream.comment("producer writing flags, not fused")
    producer = stream.alu([slow, "old"], writes_flags=True, nzcv=0b1000, latency=2)
    stream.group([producer, stream.select(producer, "old", flags=producer, cond=4)])

    stream.comment("producer reading flags, not fused")
    producer = stream.alu(["old", "old"], flags="latest", cond=2)
    stream.group([producer, stream.select(producer, "old", cond=0)])

    stream.comment("three-source producer, not fused")
    producer = stream.alu(["old", "old", "old"])
    stream.group([producer, stream.select("old", producer, cond=6)])

    stream.comment("AL select, not fused")
    producer = stream.alu([slow])
    stream.group([producer, stream.select(producer, "old", cond=model.COND_AL)])

    slow = stream.load(["old"], latency=9)
    stream.group([slow])
    stream.comment("NV select, not fused, and NV counts as true")
    producer = stream.alu([slow])
    stream.group([producer, stream.select(producer, "old", cond=model.COND_NV)])

    stream.comment("select reading the producer on both operands, not fused")
    producer = stream.alu(["old", "old"])
    stream.group([producer, stream.select(producer, producer, cond=3)])

    stream.comment("select writing flags, not fused")
    producer = stream.alu(["old"])
    stream.group([producer, stream.select(producer, "old", cond=5, writes_flags=True)])

    stream.comment("load and multiply producers, not fused")
    producer = stream.load(["old"], latency=4)
    pair = [producer, stream.select(producer, "old", cond=1)]
    producer = stream.multiply(["old", "old"])
    stream.group(pair + [producer, stream.select("old", producer, cond=1)])

    stream.comment("producer in slot 3 and its select in the next group, not fused")
    fillers = [stream.alu(["old"]) for _ in range(3)]
    producer = stream.alu(["old", "old"])
    stream.group(fillers + [producer])
    stream.group([stream.select(producer, "old", cond=8), stream.alu(["old"])])

    stream.comment("producer without a destination, select reading its tag field value, not fused")
    empty = stream.alu(["old"], dst=False)
    stream.group([empty, stream.select(0x00, "old", cond=0)])


def directed_payload(stream):
    flags = stream.alu(["old"], dst=False, writes_flags=True, nzcv=0b0010)
    stream.group([flags])

    stream.comment("fused pair with distinctive values in every payload field")
    producer = stream.alu([0xC3, 0xD4])
    producer.immediate = 0xF0E1D2C3B4A59687
    producer.opcode = 0xA5C
    producer.lsq = 0x5A
    select = stream.select(0x99, producer, flags=flags, cond=8)
    select.immediate = 0x0123456789ABCDEF
    select.opcode = 0x36F
    select.lsq = 0x25
    stream.group([producer, select])

    stream.comment("fused pair whose producer carries values in its unused fields")
    filler = stream.alu(["old"])
    producer = stream.alu([0xDA, 0xA5])
    producer.immediate = 0x8000000000000001
    producer.opcode = 0xFFF
    producer.lsq = 0x7F
    producer.tags[2] = 0x7E
    producer.fdst = 0x15
    producer.fsrc = 0x0A
    producer.cond = 0x3
    select = stream.select(producer, 0xB6, flags=flags, cond=11)
    stream.group([filler, producer, select])

    stream.comment("single micro-ops with every payload field set")
    load = stream.load([0xE7, 0x98], latency=2)
    load.immediate = 0xFFFFFFFFFFFFFFFF
    load.opcode = 0x800
    load.lsq = 0x7F
    compare = stream.alu([0x81, 0xFE, 0xC2], writes_flags=True, nzcv=0b1111)
    compare.immediate = 0x5555AAAA5555AAAA
    compare.opcode = 0x001
    branch = stream.branch([0xFF], flags=compare, cond=13)
    branch.immediate = 0xAAAA5555AAAA5555
    stream.group([load, compare, branch, stream.store([0xF1, 0x80])])


def directed_flags_in_group(stream):
    for writer_slot in range(4):
        for reader_slot in range(4):
            if writer_slot == reader_slot:
                continue
            stream.comment(f"flags writer in slot {writer_slot} and a reader of its tag "
                           f"in slot {reader_slot}")
            slow = stream.load(["old"], latency=8)
            stream.group([slow])
            ops = []
            writer = None
            for slot in range(4):
                if slot == writer_slot:
                    writer = stream.alu(["old", "old"], dst=False, writes_flags=True,
                                        nzcv=0b0100, latency=6)
                    ops.append(writer)
                elif slot == reader_slot:
                    tag = stream.next_flags_tag if writer is None else writer.fdst
                    if (writer_slot + reader_slot) % 2:
                        ops.append(stream.branch(flags=tag, cond=0))
                    else:
                        ops.append(stream.select(slow, "old", flags=tag, cond=0))
                else:
                    ops.append(stream.alu(["old"]))
            stream.group(ops)
    padding(stream)


def directed_bank3(stream):
    for delay in (1, 2, 3):
        drain(stream)
        stream.comment(f"multiply, then an independent ALU micro-op in bank 3 ready "
                       f"at the multiply's grant plus {delay}")
        ops = [stream.multiply(["old", "old"])] + [stream.alu(["old"]) for _ in range(3)]
        stream.group(ops)
        for _ in range(delay - 1):
            stream.group([stream.alu(["old"]) for _ in range(3)])
        stream.group([stream.alu(["old"]) for _ in range(4)])
    drain(stream)

    stream.comment("dependent multiplies with ALU micro-ops between them in bank 3")
    first = stream.multiply(["old", "old"])
    stream.group([first, stream.alu(["old"]), stream.alu(["old"]), stream.alu(["old"])])
    stream.group([stream.alu(["old"]) for _ in range(3)])
    stream.group([stream.alu(["old"]) for _ in range(4)])
    second = stream.multiply([first, "old"])
    stream.group([second, stream.alu([second])])
    padding(stream)


def directed_flags_distance(stream):
    for distance in range(1, 8):
        stream.comment(f"flags reader at distance {distance} in groups after its writer")
        filler = stream.alu(["old"])
        writer = stream.alu(["old"], dst=False, writes_flags=True, nzcv=0b0100, latency=1)
        stream.group([filler, writer])
        drain(stream, distance - 1)
        stream.group([stream.branch(flags=writer, cond=0)])
    padding(stream)


def directed_slot_reuse(stream):
    stream.comment("fill bank 0 with branches waiting on a slow flags result, free, refill")
    slow = stream.alu(["old"], dst=False, writes_flags=True, nzcv=0b0001, latency=15)
    stream.group([slow])
    quick = stream.alu(["old"], dst=False, writes_flags=True, nzcv=0b0000, latency=1)
    stream.group([quick])
    padding(stream)
    for number in range(12):
        flags = slow if number % 3 != 2 else quick
        stream.group([stream.branch(flags=flags, cond=number % 14), stream.alu(["old"]),
                      stream.alu(["old"]), stream.alu(["old"])])
    for number in range(10):
        stream.group([stream.branch(flags=quick, cond=1), stream.alu(["old"])])
    padding(stream)

    stream.comment("fill both address banks with micro-ops waiting on a slow load, free, refill")
    base = stream.load(["old"], latency=15)
    stream.group([base])
    for number in range(9):
        stream.group([stream.store([base, "old"]), stream.load([base] if number % 2 else ["old"],
                                                               latency=2)])
    for number in range(6):
        stream.group([stream.load(["old"], latency=1), stream.store(["old", "old"])])
    padding(stream)


def directed_loads(stream):
    stream.comment("loads with dependents")
    first = stream.load(["old"], latency=3)
    stream.group([first, stream.alu([first])])
    stream.group([stream.alu([first, "old"]), stream.multiply([first, "old"])])

    stream.comment("pointer chase through loads of latency 1, 7 and 15")
    chain = stream.load(["old"], latency=1)
    stream.group([chain])
    for latency in (7, 15):
        chain = stream.load([chain], latency=latency)
        stream.group([chain])
    stream.group([stream.store(["old", chain]), stream.alu([chain])])

    stream.comment("two loads completing in one cycle on both ports")
    left = stream.load(["old"], latency=5)
    right = stream.load(["old"], latency=5)
    stream.group([left, right])
    stream.group([stream.alu([left, right]), stream.alu([right]), stream.store([left, right])])

    stream.comment("load dependents in the group right after the load")
    filler = stream.alu(["old"])
    load = stream.load(["old"], latency=1)
    stream.group([filler, load])
    stream.group([stream.load([load], latency=4), stream.alu([load]), stream.alu([load]),
                  stream.alu(["old", load])])
    padding(stream)


def directed_dead_side(stream):
    stream.comment("select whose live side is ready while the dead side waits on a slow load")
    slow = stream.load(["old"], latency=15)
    flags = stream.alu(["old"], dst=False, writes_flags=True, nzcv=0b0100, latency=1)
    stream.group([slow, flags])
    stream.group([stream.select("old", slow, flags=flags, cond=0)])

    stream.comment("fused pair whose live side is ready while the dead side waits on a slow load")
    slow = stream.load(["old"], latency=15)
    stream.group([slow])
    producer = stream.alu(["old", "old"])
    stream.group([producer, stream.select(producer, slow, flags=flags, cond=0)])

    stream.comment("select whose predicate resolves late and picks the ready operand")
    slow = stream.load(["old"], latency=15)
    late = stream.alu(["old"], dst=False, writes_flags=True, nzcv=0b0000, latency=9)
    stream.group([slow, late])
    stream.group([stream.select(slow, "old", flags=late, cond=0)])
    padding(stream)


def directed_holes(stream):
    stream.comment("groups with invalid slots holding stale contents")
    stream.random_idle_fields = True
    stream.group([stream.alu(["old"]), stream.alu(["old"])], positions=[1, 3])
    producer = stream.alu(["old"])
    stream.group([producer], positions=[2])
    stream.group([stream.alu([producer]), stream.store(["old", producer])], positions=[0, 2])
    stream.random_idle_fields = False


def make_directed():
    stream = streams.Stream(0xD1EC7ED)
    directed_flags_first(stream)
    for sequence in (directed_chains, directed_fusion, directed_never_fused,
                     directed_payload, directed_flags_in_group, directed_flags_distance,
                     directed_bank3, directed_slot_reuse, directed_loads,
                     directed_dead_side, directed_holes):
        drain(stream)
        sequence(stream)
    padding(stream, 1)
    return stream


# Checks on every case, from the cycle estimate

def check_stream(name, stream, entries):
    estimate = timing.simulate(stream.groups, entries)
    problems = list(estimate.problems)
    if len(entries) >= 1500:
        problems.append(f"{len(entries)} entries, the bench budget is below 1500")
    if name == "workload":
        if estimate.stall_cycles():
            problems.append(f"{estimate.stall_cycles()} dispatch stall cycles")
        if estimate.issue_peak() < 6:
            problems.append(f"issue peak {estimate.issue_peak()}")
    return estimate, problems


def generate(name):
    if name == "workload":
        stream = make_workload()
    elif name == "random":
        stream = make_random(0x7A11D0, 1300)
    elif name == "random2":
        stream = make_random(0x2B0B5, 1300)
    else:
        stream = make_directed()
    entries = streams.build(stream)
    return stream, entries


def write_all(folder, names):
    failed = 0
    for name in names:
        stream, entries = generate(name)
        estimate, problems = check_stream(name, stream, entries)
        path = os.path.join(folder, f"{name}.txt")
        model.write_case(path, COMMAND, stream.groups, entries, stream.comments)
        case = model.read_case(path)
        _, mismatches = model.check_case(case)
        problems += mismatches
        fused = sum(entry.fused for entry in entries)
        print(f"{name}: {len(stream.groups)} groups, {len(stream.program)} micro-ops, "
              f"{len(entries)} entries, {fused} fused")
        print(f"{name}: {estimate.summary()}")
        for text in problems[:10]:
            print(f"{name}: PROBLEM {text}")
        if problems:
            failed += 1
    return failed


def check(cases_folder, names):
    os.makedirs(os.path.join(ROOT, "build", "model"), exist_ok=True)
    with tempfile.TemporaryDirectory(dir=os.path.join(ROOT, "build", "model")) as folder:
        failed = write_all(folder, names)
        for name in names:
            committed = os.path.join(cases_folder, f"{name}.txt")
            fresh = os.path.join(folder, f"{name}.txt")
            if not os.path.exists(committed):
                print(f"FAIL {committed} is missing")
                failed += 1
            elif not filecmp.cmp(committed, fresh, shallow=False):
                print(f"FAIL {committed} differs from a fresh run of the generator")
                failed += 1
            else:
                print(f"PASS {committed} matches")
    print(f"{len(names) - min(failed, len(names))} passed, {min(failed, len(names))} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Write the scheduler case files")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder of the case files")
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()

    if args.check:
        return check(args.cases, args.names)
    os.makedirs(args.cases, exist_ok=True)
    failed = write_all(args.cases, args.names)
    if failed:
        print(f"FAIL {failed} cases broke a check")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
