#!/usr/bin/env python3
# Issue scheduler reference model

import argparse
import sys
from dataclasses import dataclass, field

GROUP = 4
ROB_VALUES = 128
NONE = 0xFFF

# Rename slot fields: name -> (least significant bit, width)
SLOT_FIELDS = {
    "immediate": (0, 64),
    "opcode": (64, 12),
    "rob": (76, 7),
    "lsq": (83, 7),
    "dst": (90, 8),
    "dst_valid": (98, 1),
    "src1": (99, 8),
    "src1_valid": (107, 1),
    "src1_ready": (108, 1),
    "src2": (109, 8),
    "src2_valid": (117, 1),
    "src2_ready": (118, 1),
    "src3": (119, 8),
    "src3_valid": (127, 1),
    "src3_ready": (128, 1),
    "fdst": (129, 5),
    "fdst_write": (134, 1),
    "fsrc": (135, 5),
    "fsrc_read": (140, 1),
    "cond": (141, 4),
    "port_class": (145, 2),
    "select": (147, 1),
    "reserved": (148, 12),
}
SLOT_BITS = 160

# Payload fields
PAYLOAD_FIELDS = {
    "immediate": (0, 64),
    "opcode": (64, 12),
    "rob": (76, 7),
    "lsq": (83, 7),
    "dst": (90, 8),
    "src1": (98, 8),
    "src2": (106, 8),
    "src3": (114, 8),
    "fdst": (122, 5),
    "fdst_write": (127, 1),
    "fsrc": (128, 5),
    "cond": (133, 4),
    "fused": (137, 1),
}
PAYLOAD_BITS = 138

CLASS_ALU = 0
CLASS_BRANCH = 1
CLASS_MUL = 2
CLASS_ADDR = 3

KIND_SINGLE = 0
KIND_MUL = 1
KIND_LOAD = 2

BANKS_ALU = 0x0F
BANKS_BRANCH = 0x01
BANKS_MUL = 0x08
BANKS_ADDR = 0x30

COND_AL = 14
COND_NV = 15
COND_NAMES = ["eq", "ne", "cs", "cc", "mi", "pl", "vs", "vc",
              "hi", "ls", "ge", "lt", "gt", "le", "al", "nv"]


def get_field(word, fields, name):
    low, width = fields[name]
    return (word >> low) & ((1 << width) - 1)


def put_field(word, fields, name, value):
    low, width = fields[name]
    mask = (1 << width) - 1
    if value < 0 or value > mask:
        raise ValueError(f"{name} = {value} does not fit in {width} bits")
    return (word & ~(mask << low)) | (value << low)


def cond_true(cond, nzcv):
    n = (nzcv >> 3) & 1
    z = (nzcv >> 2) & 1
    c = (nzcv >> 1) & 1
    v = nzcv & 1
    base = cond >> 1
    if base == 0:
        result = z
    elif base == 1:
        result = c
    elif base == 2:
        result = n
    elif base == 3:
        result = v
    elif base == 4:
        result = c & (1 - z)
    elif base == 5:
        result = int(n == v)
    elif base == 6:
        result = int(n == v) & (1 - z)
    else:
        return True
    if cond & 1:
        result = 1 - result
    return bool(result)


def inverse_cond(cond):
    if cond >= COND_AL:
        raise ValueError("AL and NV have no inverse")
    return cond ^ 1


@dataclass
class Slot:
    """One decoded rename slot."""
    word: int
    group: int
    position: int
    order: int

    def __getattr__(self, name):
        if name in SLOT_FIELDS:
            return get_field(self.word, SLOT_FIELDS, name)
        raise AttributeError(name)

    def source(self, number):
        return (getattr(self, f"src{number}"),
                getattr(self, f"src{number}_valid"),
                getattr(self, f"src{number}_ready"))

    def waited(self, number):
        _, valid, ready = self.source(number)
        return valid == 1 and ready == 0

    @property
    def is_load(self):
        return self.port_class == CLASS_ADDR and self.dst_valid == 1

    @property
    def is_store(self):
        return self.port_class == CLASS_ADDR and self.dst_valid == 0


@dataclass
class Entry:
    """One scheduler entry, a single micro-op or a fused pair."""
    seq: int
    group: int
    slots: list
    rob: int
    banks: int
    kind: int
    payload: int
    fused: bool = False
    inverted: bool = False
    is_select: bool = False
    # payload source field -> (tag, valid, waited)
    sources: list = field(default_factory=list)
    # payload source field -> side, "A" or "B"
    sides: list = field(default_factory=list)
    dst: int = None
    fdst: int = None
    predicate: int = None
    cond: int = 0
    nzcv: int = 0
    latency: int = 0
    producers: list = field(default_factory=list)
    deps: list = field(default_factory=lambda: [NONE, NONE, NONE])
    fdep: int = NONE
    predicate_nzcv: int = None
    live: str = "A"
    ready_producers: list = field(default_factory=list)
    previous_writer: int = None
    previous_flags_writer: int = None

    @property
    def first(self):
        return self.slots[0]

    def record(self):
        return (self.seq, self.rob, self.banks, self.kind, self.nzcv,
                self.latency, tuple(self.deps), self.fdep, self.payload)


class ContractError(ValueError):
    pass


def check_slot(slot):
    where = f"group {slot.group} slot {slot.position}"
    if slot.reserved != 0:
        raise ContractError(f"{where}: reserved bits set")
    if slot.select:
        if slot.port_class != CLASS_ALU:
            raise ContractError(f"{where}: select without class ALU")
        if not slot.fsrc_read:
            raise ContractError(f"{where}: select that does not read flags")
        if not (slot.src1_valid and slot.src2_valid):
            raise ContractError(f"{where}: select without two sources")
        if slot.src3_valid:
            raise ContractError(f"{where}: select with a third source")


# Fusion

def fusable(producer, select):
    if not select.select:
        return False
    if producer.port_class != CLASS_ALU or producer.select:
        return False
    if not producer.dst_valid or producer.src3_valid:
        return False
    if producer.fsrc_read or producer.fdst_write or select.fdst_write:
        return False
    if select.cond in (COND_AL, COND_NV):
        return False
    first = select.src1_valid and select.src1 == producer.dst
    second = select.src2_valid and select.src2 == producer.dst
    return first != second


def single_payload(slot):
    payload = 0
    for name in ("immediate", "opcode", "rob", "lsq", "dst", "src1", "src2",
                 "src3", "fdst", "fdst_write", "fsrc", "cond"):
        payload = put_field(payload, PAYLOAD_FIELDS, name, getattr(slot, name))
    return payload


def fused_payload(producer, select, on_false):
    other = select.src1 if on_false else select.src2
    cond = inverse_cond(select.cond) if on_false else select.cond
    payload = 0
    for name in ("immediate", "opcode", "rob", "lsq", "src1", "src2"):
        payload = put_field(payload, PAYLOAD_FIELDS, name, getattr(producer, name))
    payload = put_field(payload, PAYLOAD_FIELDS, "dst", select.dst)
    payload = put_field(payload, PAYLOAD_FIELDS, "src3", other)
    payload = put_field(payload, PAYLOAD_FIELDS, "fsrc", select.fsrc)
    payload = put_field(payload, PAYLOAD_FIELDS, "cond", cond)
    payload = put_field(payload, PAYLOAD_FIELDS, "fused", 1)
    return payload


def single_entry(seq, slot):
    if slot.port_class == CLASS_ALU:
        banks, kind = BANKS_ALU, KIND_SINGLE
    elif slot.port_class == CLASS_BRANCH:
        banks, kind = BANKS_BRANCH, KIND_SINGLE
    elif slot.port_class == CLASS_MUL:
        banks, kind = BANKS_MUL, KIND_MUL
    elif slot.is_load:
        banks, kind = BANKS_ADDR, KIND_LOAD
    else:
        banks, kind = BANKS_ADDR, KIND_SINGLE
    entry = Entry(seq=seq, group=slot.group, slots=[slot], rob=slot.rob,
                  banks=banks, kind=kind, payload=single_payload(slot))
    entry.is_select = bool(slot.select)
    for number in (1, 2, 3):
        tag, valid, _ = slot.source(number)
        entry.sources.append((tag, valid == 1, slot.waited(number)))
    if entry.is_select:
        entry.sides = ["A", "B", "-"]
    else:
        entry.sides = ["A", "A", "A"]
    entry.dst = slot.dst if slot.dst_valid else None
    entry.fdst = slot.fdst if slot.fdst_write else None
    entry.predicate = slot.fsrc if slot.fsrc_read else None
    entry.cond = slot.cond
    return entry


def fused_entry(seq, producer, select):
    on_false = select.src2_valid and select.src2 == producer.dst
    entry = Entry(seq=seq, group=producer.group, slots=[producer, select],
                  rob=producer.rob, banks=BANKS_ALU, kind=KIND_SINGLE,
                  payload=fused_payload(producer, select, on_false))
    entry.fused = True
    entry.inverted = bool(on_false)
    entry.is_select = True
    entry.sources = [(producer.src1, producer.src1_valid == 1, producer.waited(1)),
                     (producer.src2, producer.src2_valid == 1, producer.waited(2))]
    if on_false:
        entry.sources.append((select.src1, True, select.waited(1)))
    else:
        entry.sources.append((select.src2, True, select.waited(2)))
    entry.sides = ["A", "A", "B"]
    entry.dst = select.dst
    entry.predicate = select.fsrc
    entry.cond = inverse_cond(select.cond) if on_false else select.cond
    return entry


def decode_groups(groups):
    """Turns (mask, four slot words) pairs into decoded valid slots."""
    slots = []
    for number, (mask, words) in enumerate(groups):
        if len(words) != GROUP:
            raise ContractError(f"group {number} has {len(words)} slots")
        if mask == 0:
            raise ContractError(f"group {number} offers no slot")
        for position in range(GROUP):
            if (mask >> position) & 1:
                slot = Slot(words[position], number, position, len(slots))
                check_slot(slot)
                slots.append(slot)
    return slots


def build_entries(groups):
    """Entries after fusion, in program order, with their banks and kinds."""
    entries = []
    slots = decode_groups(groups)
    index = 0
    while index < len(slots):
        slot = slots[index]
        following = slots[index + 1] if index + 1 < len(slots) else None
        adjacent = (following is not None and following.group == slot.group
                    and following.position == slot.position + 1)
        if adjacent and fusable(slot, following):
            if following.rob != (slot.rob + 1) % ROB_VALUES:
                raise ContractError(f"group {slot.group}: select reorder index "
                                    "is not the producer's plus one")
            entries.append(fused_entry(len(entries), slot, following))
            index += 2
        else:
            entries.append(single_entry(len(entries), slot))
            index += 1
    return entries


# Dependencies and predicates

def resolve(entries, choices):
    """Dependencies, predicate producers and live sides.

    choices maps seq to (nzcv, latency) for every flags writer and load.
    """
    writers = {}
    private = set()
    flags_writers = {}
    for entry in entries:
        nzcv, latency = choices.get(entry.seq, (0, 0))
        if entry.fdst is None:
            nzcv = 0
        if entry.fdst is None and entry.kind != KIND_LOAD:
            latency = 0
        elif not 1 <= latency <= 15:
            raise ContractError(f"entry {entry.seq}: latency {latency} outside 1..15")
        entry.nzcv = nzcv
        entry.latency = latency

        # Register producers of every source
        entry.producers = []
        entry.ready_producers = []
        for tag, valid, waited in entry.sources:
            if valid and tag in private:
                raise ContractError(f"entry {entry.seq}: reads tag {tag:02x}, "
                                    "the destination of a fused producer")
            producer = writers.get(tag)
            if waited and producer is not None:
                entry.producers.append(producer)
            else:
                entry.producers.append(NONE)
                if valid and producer is not None:
                    entry.ready_producers.append(producer)

        # Predicate producer
        entry.fdep = NONE
        entry.predicate_nzcv = None
        if entry.predicate is not None:
            writer = flags_writers.get(entry.predicate)
            if writer is None:
                entry.predicate_nzcv = 0
            else:
                entry.fdep = writer
                entry.predicate_nzcv = entries[writer].nzcv

        # Live side
        entry.live = "A"
        if entry.is_select and not cond_true(entry.cond, entry.predicate_nzcv):
            entry.live = "B"
        entry.deps = [producer if side == entry.live else NONE
                      for producer, side in zip(entry.producers, entry.sides)]

        # Writers seen by younger entries
        if entry.fused:
            private.add(entry.slots[0].dst)
            writers.pop(entry.slots[0].dst, None)
        if entry.dst is not None:
            entry.previous_writer = writers.get(entry.dst)
            private.discard(entry.dst)
            writers[entry.dst] = entry.seq
        if entry.fdst is not None:
            entry.previous_flags_writer = flags_writers.get(entry.fdst)
            flags_writers[entry.fdst] = entry.seq
    return entries


def run(groups, choices):
    return resolve(build_entries(groups), choices)


# Case files

def format_group(mask, words):
    return "G %x %s" % (mask, " ".join("%040x" % word for word in words))


def format_entry(entry):
    deps = " ".join("%03x" % dep for dep in entry.deps)
    return ("E %03x %02x %02x %x %x %02x %s %03x %035x"
            % (entry.seq, entry.rob, entry.banks, entry.kind, entry.nzcv,
               entry.latency, deps, entry.fdep, entry.payload))


def write_case(path, command, groups, entries, comments=None):
    """comments maps a group number to the lines written above it."""
    comments = comments or {}
    by_group = {}
    for entry in entries:
        by_group.setdefault(entry.group, []).append(entry)
    lines = [f"# Generated by {command}, do not edit"]
    for number, (mask, words) in enumerate(groups):
        for text in comments.get(number, []):
            lines.append(f"# {text}")
        lines.append(format_group(mask, words))
        for entry in by_group.get(number, []):
            lines.append(format_entry(entry))
    lines.append("END")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


@dataclass
class Case:
    groups: list
    records: list
    comments: dict


def read_case(path):
    groups = []
    records = []
    comments = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if ended:
                raise ContractError(f"{path}:{number}: text after END")
            if text.startswith("#"):
                comments.setdefault(len(groups), []).append(text[1:].strip())
                continue
            parts = text.split(" ")
            if parts[0] == "G" and len(parts) == 6:
                if len(parts[1]) != 1 or any(len(part) != 40 for part in parts[2:]):
                    raise ContractError(f"{path}:{number}: bad G record")
                groups.append((int(parts[1], 16), [int(part, 16) for part in parts[2:]]))
            elif parts[0] == "E" and len(parts) == 12:
                widths = [3, 2, 2, 1, 1, 2, 3, 3, 3, 3, 35]
                if [len(part) for part in parts[1:]] != widths:
                    raise ContractError(f"{path}:{number}: bad E record")
                values = [int(part, 16) for part in parts[1:]]
                records.append((values[0], values[1], values[2], values[3], values[4],
                                values[5], tuple(values[6:9]), values[9], values[10]))
            elif parts == ["END"]:
                ended = True
            else:
                raise ContractError(f"{path}:{number}: unknown record {text[:20]!r}")
    if not ended:
        raise ContractError(f"{path}: no END record")
    return Case(groups, records, comments)


def check_case(case):
    """Recomputes a case from its groups and its chosen NZCV and latencies."""
    choices = {record[0]: (record[4], record[5]) for record in case.records}
    entries = run(case.groups, choices)
    mismatches = []
    if len(entries) != len(case.records):
        mismatches.append(f"{len(case.records)} E records, the model makes {len(entries)}")
    for entry, record in zip(entries, case.records):
        if entry.record() != record:
            mismatches.append(f"entry {entry.seq}: file {format_record(record)}, "
                              f"model {format_entry(entry)}")
    return entries, mismatches


def format_record(record):
    seq, rob, banks, kind, nzcv, latency, deps, fdep, payload = record
    return ("E %03x %02x %02x %x %x %02x %s %03x %035x"
            % (seq, rob, banks, kind, nzcv, latency,
               " ".join("%03x" % dep for dep in deps), fdep, payload))


# Listing

KIND_NAMES = {KIND_SINGLE: "single", KIND_MUL: "mul", KIND_LOAD: "load"}


def describe(entry):
    slot = entry.first
    if entry.fused:
        name = "fused"
    elif slot.select:
        name = "select"
    elif slot.port_class == CLASS_BRANCH:
        name = "branch"
    elif slot.port_class == CLASS_MUL:
        name = "mul"
    elif slot.is_load:
        name = "load"
    elif slot.is_store:
        name = "store"
    else:
        name = "alu"
    dst = "--" if entry.dst is None else "%02x" % entry.dst
    sources = []
    for index, ((tag, valid, waited), side) in enumerate(zip(entry.sources, entry.sides)):
        producer = entry.producers[index]
        if side == "-" or not valid:
            continue
        mark = "" if not waited else ("<%03x" % producer if producer != NONE else "<out")
        dead = "" if side == entry.live or not entry.is_select else "(dead)"
        sources.append(f"{side}:{tag:02x}{mark}{dead}")
    text = (f"{entry.seq:03x} g{entry.group:<4d} rob {entry.rob:02x} {name:6s} "
            f"banks {entry.banks:02x} dst {dst} {' '.join(sources):38s}")
    if entry.predicate is not None:
        origin = "reset" if entry.fdep == NONE else "%03x" % entry.fdep
        cond = COND_NAMES[entry.cond] + ("(inv)" if entry.inverted else "")
        text += f" pred f{entry.predicate:02x}<{origin} nzcv {entry.predicate_nzcv:x} {cond} live {entry.live}"
    if entry.fdst is not None:
        text += f" writes f{entry.fdst:02x}={entry.nzcv:x}"
    if entry.latency:
        text += f" latency {entry.latency}"
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description="List a scheduler case file")
    parser.add_argument("case")
    parser.add_argument("--timing", action="store_true",
                        help="add the cycle estimate of every entry")
    args = parser.parse_args(argv)

    try:
        case = read_case(args.case)
        entries, mismatches = check_case(case)
    except ContractError as error:
        print(f"FAIL {error}")
        return 1
    timing = None
    if args.timing:
        import timing as timing_model
        timing = timing_model.simulate(case.groups, entries)

    group = -1
    for entry in entries:
        if entry.group != group:
            for number in range(group + 1, entry.group + 1):
                for text in case.comments.get(number, []):
                    print(f"# {text}")
            group = entry.group
        line = describe(entry)
        if timing is not None:
            line += "  W %d S %d" % (timing.written[entry.seq], timing.granted[entry.seq])
        print(line)
    print(f"{len(case.groups)} groups, {len(entries)} entries, "
          f"{sum(entry.fused for entry in entries)} fused")
    if timing is not None:
        print(timing.summary())
    for text in mismatches[:20]:
        print(f"MISMATCH {text}")
    if mismatches:
        print(f"FAIL {len(mismatches)} records differ from the model")
        return 1
    print("PASS every record matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
