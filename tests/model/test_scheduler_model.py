# Reference model tests

import os
import re
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import make_cases  # noqa: E402
import scheduler_model as model  # noqa: E402
import timing  # noqa: E402

NONE = model.NONE
EMPTY = 0


def slot(port_class=model.CLASS_ALU, rob=0, dst=None, sources=(), fdst=None, fsrc=None,
         cond=model.COND_AL, select=False, **extra):
    """A rename slot word; a source is a tag, or (tag, ready)."""
    values = {"port_class": port_class, "rob": rob, "cond": cond, "select": int(select)}
    if dst is not None:
        values.update(dst=dst, dst_valid=1)
    for number, source in enumerate(sources, 1):
        tag, ready = source if isinstance(source, tuple) else (source, 0)
        values.update({f"src{number}": tag, f"src{number}_valid": 1,
                       f"src{number}_ready": ready})
    if fdst is not None:
        values.update(fdst=fdst, fdst_write=1)
    if fsrc is not None:
        values.update(fsrc=fsrc, fsrc_read=1)
    values.update(extra)
    word = 0
    for name, value in values.items():
        word = model.put_field(word, model.SLOT_FIELDS, name, value)
    return word


def group(*words):
    mask = (1 << len(words)) - 1
    return (mask, list(words) + [EMPTY] * (model.GROUP - len(words)))


def payload(entry, name):
    return model.get_field(entry.payload, model.PAYLOAD_FIELDS, name)


def producer_and_select(on_false=False, cond=2, **producer_fields):
    fields = dict(rob=10, dst=0x40, sources=[(0x11, 1), (0x12, 1)], immediate=0x1234,
                  opcode=0xABC, lsq=0x15)
    fields.update(producer_fields)
    producer = slot(**fields)
    operands = [(0x13, 1), 0x40] if on_false else [0x40, (0x13, 1)]
    select = slot(rob=11, dst=0x41, sources=operands, fsrc=3, cond=cond, select=True,
                  immediate=0x9999, opcode=0x777, lsq=0x7F)
    return producer, select


# Field positions

def test_fields_match_package():
    text = open(os.path.join(ROOT, "rtl", "iq_pkg.sv")).read()
    positions = {name: int(value) for name, value in
                 re.findall(r"localparam int ([UP]_\w+) = (\d+);", text)}
    slot_names = {"U_IMM": "immediate", "U_OPCODE": "opcode", "U_ROB": "rob",
                  "U_LSQ": "lsq", "U_DST": "dst", "U_DST_V": "dst_valid",
                  "U_SRC1": "src1", "U_SRC1_V": "src1_valid", "U_SRC1_R": "src1_ready",
                  "U_SRC2": "src2", "U_SRC2_V": "src2_valid", "U_SRC2_R": "src2_ready",
                  "U_SRC3": "src3", "U_SRC3_V": "src3_valid", "U_SRC3_R": "src3_ready",
                  "U_FDST": "fdst", "U_FDST_W": "fdst_write", "U_FSRC": "fsrc",
                  "U_FSRC_R": "fsrc_read", "U_COND": "cond", "U_CLASS": "port_class",
                  "U_SELECT": "select", "U_RESERVED": "reserved"}
    payload_names = {"P_IMM": "immediate", "P_OPCODE": "opcode", "P_ROB": "rob",
                     "P_LSQ": "lsq", "P_DST": "dst", "P_SRC1": "src1", "P_SRC2": "src2",
                     "P_SRC3": "src3", "P_FDST": "fdst", "P_FDST_W": "fdst_write",
                     "P_FSRC": "fsrc", "P_COND": "cond", "P_FUSED": "fused"}
    for name, field in slot_names.items():
        assert positions[name] == model.SLOT_FIELDS[field][0], name
    for name, field in payload_names.items():
        assert positions[name] == model.PAYLOAD_FIELDS[field][0], name
    assert sum(width for _, width in model.SLOT_FIELDS.values()) == model.SLOT_BITS
    assert sum(width for _, width in model.PAYLOAD_FIELDS.values()) == model.PAYLOAD_BITS


# Conditions

@pytest.mark.parametrize("cond, nzcv, expected", [
    (0, 0b0100, True), (0, 0b0000, False), (2, 0b0010, True), (3, 0b0010, False),
    (4, 0b1000, True), (6, 0b0001, True), (8, 0b0010, True), (8, 0b0110, False),
    (9, 0b0110, True), (10, 0b1001, True), (11, 0b1000, True), (12, 0b0000, True),
    (12, 0b0100, False), (13, 0b0100, True), (14, 0b0000, True), (15, 0b0000, True),
])
def test_condition_codes(cond, nzcv, expected):
    assert model.cond_true(cond, nzcv) is expected


def test_inverse_condition_is_the_opposite():
    for cond in range(14):
        for nzcv in range(16):
            assert model.cond_true(model.inverse_cond(cond), nzcv) != model.cond_true(cond, nzcv)


# Fusion

def test_fusion_producer_on_true_operand():
    producer, select = producer_and_select(cond=2)
    entries = model.run([group(producer, select)], {})
    assert len(entries) == 1
    entry = entries[0]
    assert entry.fused and not entry.inverted
    assert (entry.banks, entry.kind, entry.rob) == (0x0F, 0, 10)
    assert payload(entry, "immediate") == 0x1234
    assert payload(entry, "opcode") == 0xABC
    assert payload(entry, "rob") == 10
    assert payload(entry, "lsq") == 0x15
    assert payload(entry, "dst") == 0x41
    assert (payload(entry, "src1"), payload(entry, "src2"), payload(entry, "src3")) == \
        (0x11, 0x12, 0x13)
    assert (payload(entry, "fdst"), payload(entry, "fdst_write")) == (0, 0)
    assert payload(entry, "fsrc") == 3
    assert payload(entry, "cond") == 2
    assert payload(entry, "fused") == 1


def test_fusion_producer_on_false_operand_inverts_condition():
    producer, select = producer_and_select(on_false=True, cond=12)
    entry, = model.run([group(producer, select)], {})
    assert entry.fused and entry.inverted
    assert payload(entry, "cond") == 13
    assert payload(entry, "src3") == 0x13
    assert payload(entry, "dst") == 0x41


def test_fusion_follows_slot_positions():
    producer, select = producer_and_select()
    filler = slot(rob=9, dst=0x30, sources=[(0x01, 1)])
    entries = model.run([group(filler, producer, select)], {})
    assert [entry.fused for entry in entries] == [False, True]
    assert entries[1].seq == 1


@pytest.mark.parametrize("case", [
    "flags write", "flags read", "three sources", "always", "never", "select writes flags",
    "both operands", "multiply", "load", "no destination", "next group",
])
def test_never_fused(case):
    producer, select = producer_and_select()
    if case == "flags write":
        producer, _ = producer_and_select(fdst=4)
    elif case == "flags read":
        producer, _ = producer_and_select(fsrc=4)
    elif case == "three sources":
        producer, _ = producer_and_select(sources=[(1, 1), (2, 1), (3, 1)])
    elif case == "always":
        _, select = producer_and_select(cond=model.COND_AL)
    elif case == "never":
        _, select = producer_and_select(cond=model.COND_NV)
    elif case == "select writes flags":
        select = slot(rob=11, dst=0x41, sources=[0x40, (0x13, 1)], fsrc=3, fdst=5, cond=2,
                      select=True)
    elif case == "both operands":
        select = slot(rob=11, dst=0x41, sources=[0x40, 0x40], fsrc=3, cond=2, select=True)
    elif case == "multiply":
        producer, _ = producer_and_select(port_class=model.CLASS_MUL)
    elif case == "load":
        producer, _ = producer_and_select(port_class=model.CLASS_ADDR)
    elif case == "no destination":
        producer = model.put_field(producer, model.SLOT_FIELDS, "dst_valid", 0)
    if case == "next group":
        groups = [group(slot(rob=7, dst=1), slot(rob=8, dst=2), slot(rob=9, dst=3), producer),
                  group(select)]
    else:
        groups = [group(producer, select)]
    choices = {0: (0, 4), 1: (0, 1)}
    entries = model.run(groups, choices)
    assert not any(entry.fused for entry in entries)
    assert len(entries) == (5 if case == "next group" else 2)


# Dependencies

def test_dependency_on_latest_older_writer():
    first = slot(rob=0, dst=0x20, sources=[(0x01, 1)])
    second = slot(rob=1, dst=0x21, sources=[0x20])
    store = slot(model.CLASS_ADDR, rob=2, sources=[0x21, (0x20, 1)])
    outside = slot(rob=3, dst=0x22, sources=[0x55])
    entries = model.run([group(first, second, store, outside)], {})
    assert entries[1].deps == [0, NONE, NONE]
    assert entries[2].deps == [1, NONE, NONE]
    assert entries[3].deps == [NONE, NONE, NONE]


def test_dependency_after_tag_is_written_again():
    groups = [group(slot(rob=0, dst=0x20), slot(rob=1, dst=0x20)),
              group(slot(model.CLASS_MUL, rob=2, dst=0x21, sources=[0x20, 0x20]))]
    entries = model.run(groups, {})
    assert entries[2].deps == [1, 1, NONE]
    assert entries[2].kind == model.KIND_MUL and entries[2].banks == 0x08


def test_fused_entry_is_the_producer_of_the_select_result():
    producer, select = producer_and_select(cond=3, sources=[0x05, (0x12, 1)])
    earlier = slot(rob=9, dst=0x05)
    reader = slot(rob=12, dst=0x42, sources=[0x41])
    entries = model.run([group(earlier, producer, select, reader)], {})
    assert entries[1].fused
    assert entries[1].deps == [0, NONE, NONE]
    assert entries[2].deps == [1, NONE, NONE]


def test_reading_a_fused_producer_destination_is_refused():
    producer, select = producer_and_select()
    reader = slot(rob=12, dst=0x42, sources=[0x40])
    with pytest.raises(model.ContractError):
        model.run([group(producer, select, reader)], {})


# Predicates

def flags_writer(rob, tag, dst=None):
    return slot(rob=rob, dst=dst, sources=[(0x02, 1)], fdst=tag)


def test_select_live_side_follows_writer_nzcv():
    slow = slot(model.CLASS_ADDR, rob=0, dst=0x30, sources=[(0x01, 1)])
    other = slot(model.CLASS_MUL, rob=1, dst=0x31, sources=[(0x01, 1)])
    writer = flags_writer(2, 6)
    choose = slot(rob=3, dst=0x32, sources=[0x30, 0x31], fsrc=6, cond=0, select=True)
    groups = [group(slow, other, writer, choose)]
    entries = model.run(groups, {0: (0, 4), 2: (0b0100, 1)})
    assert entries[3].live == "A" and entries[3].deps == [0, NONE, NONE]
    assert entries[3].fdep == 2
    entries = model.run(groups, {0: (0, 4), 2: (0b0000, 1)})
    assert entries[3].live == "B" and entries[3].deps == [NONE, 1, NONE]


def test_fused_live_side_uses_inverted_condition():
    producer = slot(rob=10, dst=0x40, sources=[0x30, (0x12, 1)])
    load = slot(model.CLASS_ADDR, rob=8, dst=0x30, sources=[(0x01, 1)])
    operand = slot(rob=9, dst=0x13)
    select = slot(rob=11, dst=0x41, sources=[0x13, 0x40], fsrc=3, cond=0, select=True)
    writer = flags_writer(7, 3)
    groups = [group(writer, load, operand), group(producer, select)]
    entries = model.run(groups, {0: (0b0100, 2), 1: (0, 5)})
    fused = entries[3]
    assert fused.fused and payload(fused, "cond") == 1
    assert fused.live == "B" and fused.deps == [NONE, NONE, 2]
    entries = model.run(groups, {0: (0b0000, 2), 1: (0, 5)})
    assert entries[3].live == "A" and entries[3].deps == [1, NONE, NONE]


def test_reset_flags_value_without_writer():
    choose = slot(rob=0, dst=0x10, sources=[(0x01, 1), (0x02, 1)], fsrc=9, cond=1, select=True)
    entry, = model.run([group(choose)], {})
    assert entry.fdep == NONE and entry.predicate_nzcv == 0 and entry.live == "A"


def test_reader_before_writer_in_one_group_sees_the_older_writer():
    old = flags_writer(0, 4)
    reader = slot(model.CLASS_BRANCH, rob=1, fsrc=4, cond=0)
    young = flags_writer(2, 4)
    late = slot(model.CLASS_BRANCH, rob=3, fsrc=4, cond=0)
    entries = model.run([group(old), group(reader, young, late)], {0: (1, 1), 2: (2, 3)})
    assert entries[1].fdep == 0
    assert entries[3].fdep == 2
    assert entries[3].predicate_nzcv == 2


def test_predicate_of_non_select_keeps_all_sources():
    producer = slot(rob=0, dst=0x20)
    writer = flags_writer(1, 2)
    reader = slot(rob=2, dst=0x21, sources=[0x20, (0x05, 1)], fsrc=2, cond=0)
    entries = model.run([group(producer, writer, reader)], {1: (0b0000, 1)})
    assert entries[2].live == "A" and entries[2].deps == [0, NONE, NONE]
    assert entries[2].fdep == 1


def test_flags_writer_record():
    entry, = model.run([group(flags_writer(0, 3, dst=0x10))], {0: (0b1010, 7)})
    assert (entry.nzcv, entry.latency) == (0b1010, 7)
    assert payload(entry, "fdst") == 3 and payload(entry, "fdst_write") == 1


# Cycle estimate

def test_held_alu_entry_blocks_younger_multiply():
    load = slot(model.CLASS_ADDR, rob=0, dst=0x09, sources=[(0x01, 1)])
    alus = [slot(rob=1 + number, dst=0x10 + number, sources=[(0x02, 1)]) for number in range(3)]
    waiting = slot(rob=4, dst=0x13, sources=[0x09])
    multiplies = [group(slot(model.CLASS_MUL, rob=5 + number, dst=0x20 + number, sources=[(0x03, 1)]))
                  for number in range(6)]
    groups = [group(load), group(*alus, waiting)] + multiplies
    entries = model.run(groups, {0: (0, 1)})
    estimate = timing.simulate(groups, entries)
    assert estimate.problems == []
    assert estimate.bank[4][0] == 3

    # Load granted in 2, completed in 5, so the ALU entry is ready from 6
    assert estimate.granted[0] == 2 and estimate.wake[0] == 6
    multiply_grants = [estimate.granted[seq] for seq in range(5, 11)]
    assert multiply_grants[:2] == [4, 5]

    # Multiplies of 4 and 5 hold it in 6 and 7, and the next multiply waits behind it
    assert estimate.granted[4] == 8
    assert estimate.grants_per_cycle[6] == 0 and estimate.grants_per_cycle[7] == 0
    assert multiply_grants[2] == 9


# Case files

def test_case_round_trip_and_mismatch(tmp_path):
    producer, select = producer_and_select()
    groups = [group(producer, select), group(flags_writer(12, 1))]
    entries = model.run(groups, {1: (5, 2)})
    path = tmp_path / "case.txt"
    model.write_case(path, "test", groups, entries)
    lines = path.read_text().splitlines()
    assert lines[0].startswith("# Generated by test")
    assert lines[-1] == "END"
    assert len(lines[1]) == 2 + 1 + 4 * 41
    _, mismatches = model.check_case(model.read_case(path))
    assert mismatches == []

    changed = [line[:-1] + ("0" if line[-1] != "0" else "1") if line.startswith("E ") else line
               for line in lines]
    path.write_text("\n".join(changed) + "\n")
    _, mismatches = model.check_case(model.read_case(path))
    assert len(mismatches) == 2

    path.write_text("\n".join(lines[:-1] + ["X 1", "END"]) + "\n")
    with pytest.raises(model.ContractError):
        model.read_case(path)


def test_committed_directed_case_matches_model():
    case = model.read_case(os.path.join(ROOT, "tests", "cases", "directed.txt"))
    _, mismatches = model.check_case(case)
    assert mismatches == []


def test_generator_check_fails_on_changed_case(tmp_path):
    source = os.path.join(ROOT, "tests", "cases", "directed.txt")
    lines = open(source).read().splitlines()
    index = next(number for number, line in enumerate(lines) if line.startswith("E"))
    lines[index] = lines[index][:-1] + ("1" if lines[index][-1] == "0" else "0")
    (tmp_path / "directed.txt").write_text("\n".join(lines) + "\n")
    assert make_cases.check(str(tmp_path), ["directed"]) == 1
    (tmp_path / "directed.txt").write_text(open(source).read())
    assert make_cases.check(str(tmp_path), ["directed"]) == 0
