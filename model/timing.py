# Cycle estimate of the issue scheduler

import os
import re
from collections import deque
from dataclasses import dataclass, field

import scheduler_model as model

# Take the bank size from the RTL package
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "iq_pkg.sv")
ENTRIES = int(re.search(r"localparam int ENTRIES = (\d+);", open(PACKAGE).read()).group(1))
BANKS = 6
FLAG_PORTS = 4
LOAD_PORTS = 2
NEVER = 1 << 40


@dataclass
class Timing:
    taken: dict = field(default_factory=dict)
    written: dict = field(default_factory=dict)
    granted: dict = field(default_factory=dict)
    bank: dict = field(default_factory=dict)
    wake: dict = field(default_factory=dict)
    grants_per_cycle: dict = field(default_factory=dict)
    micro_ops_taken: dict = field(default_factory=dict)
    late_results: int = 0
    most_loads_due: int = 0
    most_flags_due: int = 0
    most_occupied: list = field(default_factory=lambda: [0] * BANKS)
    problems: list = field(default_factory=list)
    cycles: int = 0

    def dispatch_per_cycle(self):
        cycles = sorted(self.taken.values())
        return sum(self.micro_ops_taken.values()) / (cycles[-1] - cycles[0] + 1)

    def stall_cycles(self):
        cycles = sorted(self.taken.values())
        return sum(later - earlier - 1 for earlier, later in zip(cycles, cycles[1:]))

    def issue_peak(self):
        return max(self.grants_per_cycle.values(), default=0)

    def summary(self):
        return (f"estimate: {self.cycles} cycles, dispatch {self.dispatch_per_cycle():.2f} "
                f"per cycle, {self.stall_cycles()} stall cycles, issue peak "
                f"{self.issue_peak()}, results held for a port {self.late_results}, "
                f"problems {len(self.problems)}")


def steering_class(entry):
    return {model.BANKS_ALU: "alu", model.BANKS_BRANCH: "branch",
            model.BANKS_MUL: "mul", model.BANKS_ADDR: "addr"}[entry.banks]


def steer(pending, entries, free):
    """Banks for the head group's waiting entries, by the steering rules."""
    placed = {}
    taken = set()
    for name, bank in (("branch", 0), ("mul", 3)):
        oldest = next((seq for seq in pending if steering_class(entries[seq]) == name), None)
        if oldest is not None and free[bank]:
            placed[oldest] = bank
            taken.add(bank)
    for name, banks in (("alu", range(4)), ("addr", (4, 5))):
        left = [bank for bank in banks if free[bank] and bank not in taken]
        members = [seq for seq in pending if steering_class(entries[seq]) == name]
        for number, seq in enumerate(members):
            if number < len(left):
                placed[seq] = left[number]
    written = []
    for seq in pending:
        if seq not in placed:
            break
        written.append(seq)
    return [(seq, placed[seq]) for seq in written]


# Run the pipeline with every load completion and flags result returned exactly
# `latency` cycles after its issue cycle. The generator checks its own streams
# with it, and the testbench, not this estimate, judges the RTL.
def simulate(groups, entries, limit=200000):
    timing = Timing()
    members = [[] for _ in groups]
    for entry in entries:
        members[entry.group].append(entry.seq)
    sizes = [bin(mask).count("1") for mask, _ in groups]

    buffer = deque()
    next_group = 0
    free_from = [[0] * ENTRIES for _ in range(BANKS)]
    resident = [[] for _ in range(BANKS)]
    due = []
    resolved = {}
    mul_grant = set()
    left = len(entries)
    cycle = 0

    while left and cycle < limit:
        # Select in every bank, from the state at the start of the cycle
        grants = []
        for bank in range(BANKS):
            oldest = next((seq for seq in resident[bank]
                           if ready(timing, entries[seq], cycle, resolved)), None)
            if oldest is None:
                continue
            # Bank 3 holds after the age order, so a held ALU entry also blocks younger multiplies
            if bank == 3 and (cycle - 2) in mul_grant and entries[oldest].kind == model.KIND_SINGLE:
                continue
            grants.append((bank, oldest))
        timing.grants_per_cycle[cycle] = len(grants)

        # Dispatch of the head group
        if buffer and buffer[0][1] < cycle:
            _, _, pending = buffer[0]
            free = [any(free_from[bank][slot] <= cycle for slot in range(ENTRIES))
                    for bank in range(BANKS)]
            for seq, bank in steer(pending, entries, free):
                slot = next(slot for slot in range(ENTRIES) if free_from[bank][slot] <= cycle)
                free_from[bank][slot] = NEVER
                resident[bank].append(seq)
                timing.written[seq] = cycle
                timing.bank[seq] = (bank, slot)
                check_rename(timing, entries[seq], cycle, resolved)
                pending.remove(seq)
            if not pending:
                buffer.popleft()
            for bank in range(BANKS):
                occupied = sum(free_from[bank][slot] > cycle for slot in range(ENTRIES))
                timing.most_occupied[bank] = max(timing.most_occupied[bank], occupied)

        # Handshake with rename, from the registered ready
        if next_group < len(groups) and len(buffer) < 2:
            buffer.append((next_group, cycle, list(members[next_group])))
            timing.taken[next_group] = cycle
            timing.micro_ops_taken[cycle] = sizes[next_group]
            next_group += 1

        # Grants take effect
        for bank, seq in grants:
            entry = entries[seq]
            timing.granted[seq] = cycle
            resident[bank].remove(seq)
            check_window(timing, entries, seq)
            left -= 1
            issue = cycle + 2
            if entry.kind == model.KIND_MUL:
                timing.wake[seq] = cycle + 3
                if bank == 3:
                    mul_grant.add(cycle)
            elif entry.kind == model.KIND_SINGLE:
                timing.wake[seq] = cycle + 1
            if entry.kind == model.KIND_LOAD:
                due.append((issue + entry.latency, "load", seq))
            if entry.fdst is not None:
                due.append((issue + entry.latency, "flags", seq))
            if seq in timing.wake:
                release(free_from, timing, seq)

        # Results on the ports, oldest due first, queued when the ports are full
        due.sort()
        loads = [item for item in due if item[1] == "load" and item[0] <= cycle]
        flags = [item for item in due if item[1] == "flags" and item[0] <= cycle]
        timing.most_loads_due = max(timing.most_loads_due, len(loads))
        timing.most_flags_due = max(timing.most_flags_due, len(flags))
        for item in loads[:LOAD_PORTS] + flags[:FLAG_PORTS]:
            due.remove(item)
            _, kind, seq = item
            if kind == "load":
                timing.wake[seq] = cycle + 1
                release(free_from, timing, seq)
            else:
                resolved[seq] = cycle + 1
        timing.late_results += max(0, len(loads) - LOAD_PORTS) + max(0, len(flags) - FLAG_PORTS)
        cycle += 1

    timing.cycles = cycle
    if left:
        timing.problems.append(f"{left} entries never issued within {limit} cycles")
    return timing


def ready(timing, entry, cycle, resolved):
    if timing.written[entry.seq] >= cycle:
        return False
    if any(dep != model.NONE and timing.wake.get(dep, NEVER) > cycle for dep in entry.deps):
        return False
    return entry.fdep == model.NONE or resolved.get(entry.fdep, NEVER) <= cycle


def release(free_from, timing, seq):
    bank, slot = timing.bank[seq]
    free_from[bank][slot] = timing.wake[seq] + 1


def check_window(timing, entries, seq):
    """The bench finds an issued entry by its reorder index."""
    rob = entries[seq].rob
    for older in range(seq - 1, max(-1, seq - 3 * model.ROB_VALUES), -1):
        if entries[older].rob == rob and older not in timing.granted:
            timing.problems.append(f"entry {seq} issues before entry {older} "
                                   f"with the same reorder index {rob:02x}")
            return


def check_rename(timing, entry, cycle, resolved):
    """Rename's promises, seen at the cycle the entry is written."""
    for producer in entry.ready_producers:
        if timing.wake.get(producer, NEVER) > cycle:
            timing.problems.append(f"entry {entry.seq}: source marked ready while "
                                   f"entry {producer} has not woken")
    if entry.previous_writer is not None:
        if timing.wake.get(entry.previous_writer, NEVER) > cycle:
            timing.problems.append(f"entry {entry.seq}: destination {entry.dst:02x} "
                                   f"still held by entry {entry.previous_writer}")
    if entry.previous_flags_writer is not None:
        if resolved.get(entry.previous_flags_writer, NEVER) > cycle:
            timing.problems.append(f"entry {entry.seq}: flags tag {entry.fdst:02x} "
                                   f"still in flight for entry {entry.previous_flags_writer}")
