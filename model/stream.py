# Renamed micro-op streams

import scheduler_model as model

MASK64 = (1 << 64) - 1
TAGS = 256
FLAGS_TAGS = 32

# Micro-ops a producer must be older than before rename calls its result ready
# or hands its tag out again.
WINDOW = 100


class Random:
    """SplitMix64, so that the cases do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def below(self, count):
        return self.next() % count

    def bits(self, width):
        return self.next() >> (64 - width)

    def chance(self, percent):
        return self.below(100) < percent

    def choice(self, items):
        return items[self.below(len(items))]

    def weighted(self, pairs):
        total = sum(weight for weight, _ in pairs)
        point = self.below(total)
        for weight, item in pairs:
            if point < weight:
                return item
            point -= weight
        raise AssertionError("empty weights")


class MicroOp:
    def __init__(self, index, port_class):
        self.index = index
        self.port_class = port_class
        self.immediate = 0
        self.opcode = 0
        self.rob = 0
        self.lsq = 0
        self.dst = 0
        self.dst_valid = 0
        self.tags = [0, 0, 0]
        self.valid = [0, 0, 0]
        self.ready = [0, 0, 0]
        self.fdst = 0
        self.fdst_write = 0
        self.fsrc = 0
        self.fsrc_read = 0
        self.cond = model.COND_AL
        self.select = 0
        self.nzcv = 0
        self.latency = 0
        self.private = False
        self.group = None

    def encode(self):
        word = 0
        values = {
            "immediate": self.immediate, "opcode": self.opcode, "rob": self.rob,
            "lsq": self.lsq, "dst": self.dst, "dst_valid": self.dst_valid,
            "fdst": self.fdst, "fdst_write": self.fdst_write, "fsrc": self.fsrc,
            "fsrc_read": self.fsrc_read, "cond": self.cond,
            "port_class": self.port_class, "select": self.select,
        }
        for number in range(3):
            values[f"src{number + 1}"] = self.tags[number]
            values[f"src{number + 1}_valid"] = self.valid[number]
            values[f"src{number + 1}_ready"] = self.ready[number]
        for name, value in values.items():
            word = model.put_field(word, model.SLOT_FIELDS, name, value)
        return word


class Stream:
    """Allocates tags, reorder and queue indices the way rename does."""

    def __init__(self, seed, random_idle_fields=False):
        self.random = Random(seed)
        self.random_idle_fields = random_idle_fields
        self.program = []
        self.unplaced = []
        self.groups = []
        self.comments = {}
        self.next_rob = 0
        self.next_lsq = 0
        self.next_tag = 0
        self.next_flags_tag = 0
        self.last_writer = {}
        self.last_flags_writer = {}

    # Allocation

    def new_tag(self):
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) % TAGS
        previous = self.last_writer.get(tag)
        if previous is not None and len(self.program) - previous.index < WINDOW:
            raise AssertionError(f"tag {tag:02x} handed out again too early")
        return tag

    def flags_tag_free(self):
        previous = self.last_flags_writer.get(self.next_flags_tag)
        return previous is None or len(self.program) - previous.index >= WINDOW

    def new_flags_tag(self):
        if not self.flags_tag_free():
            raise AssertionError(f"flags tag {self.next_flags_tag:02x} handed out again too early")
        tag = self.next_flags_tag
        self.next_flags_tag = (self.next_flags_tag + 1) % FLAGS_TAGS
        return tag

    def is_old(self, producer):
        return producer is None or len(self.program) - producer.index >= WINDOW

    def old_tag(self):
        while True:
            tag = self.random.below(TAGS)
            producer = self.last_writer.get(tag)
            if self.is_old(producer) and not (producer is not None and producer.private):
                return tag

    def recent_producer(self, distance, kinds=None):
        """A readable result among the last `distance` micro-ops, or None."""
        candidates = [op for op in self.program[-distance:]
                      if op.dst_valid and not op.private
                      and self.last_writer.get(op.dst) is op
                      and (kinds is None or kind_of(op) in kinds)]
        if not candidates:
            return None
        return self.random.choice(candidates)

    # Building

    def begin(self, port_class):
        op = MicroOp(len(self.program), port_class)
        op.rob = self.next_rob
        self.next_rob = (self.next_rob + 1) % model.ROB_VALUES
        op.opcode = self.random.bits(12)
        op.immediate = self.random.choice([0, self.random.bits(12), self.random.bits(64)])
        if self.random_idle_fields:
            op.cond = self.random.below(16)
        return op

    def set_sources(self, op, sources):
        for number, source in enumerate(sources):
            if source is None:
                continue
            if isinstance(source, MicroOp):
                if not source.dst_valid:
                    raise AssertionError("source producer has no destination")
                if self.last_writer.get(source.dst) is not source:
                    raise AssertionError("source producer's tag was handed out again")
                tag, ready = source.dst, self.is_old(source)
            elif source == "old":
                tag, ready = self.old_tag(), 1
            elif isinstance(source, int):
                tag, ready = source, self.is_old(self.last_writer.get(source))
            else:
                tag, ready = source
                if ready and not self.is_old(self.last_writer.get(tag)):
                    raise AssertionError(f"tag {tag:02x} marked ready with a recent producer")
            producer = self.last_writer.get(tag)
            if producer is not None and producer.private:
                raise AssertionError(f"tag {tag:02x} belongs to a select's producer")
            op.tags[number] = tag
            op.valid[number] = 1
            op.ready[number] = int(ready)

    def set_flags_read(self, op, flags, cond):
        if flags is None:
            return
        if isinstance(flags, MicroOp):
            if not flags.fdst_write:
                raise AssertionError("flags producer writes no flags")
            tag = flags.fdst
        elif flags == "latest":
            writers = sorted(self.last_flags_writer.values(), key=lambda op: op.index)
            tag = writers[-1].fdst if writers else self.random.below(FLAGS_TAGS)
        else:
            tag = flags
        op.fsrc = tag
        op.fsrc_read = 1
        op.cond = self.random.below(14) if cond is None else cond

    def finish(self, op, dst=False, writes_flags=False, nzcv=None, latency=None):
        if dst:
            op.dst = self.new_tag()
            op.dst_valid = 1
        if writes_flags:
            op.fdst = self.new_flags_tag()
            op.fdst_write = 1
            op.nzcv = self.random.bits(4) if nzcv is None else nzcv
            op.latency = self.flags_latency() if latency is None else latency
        elif latency is not None:
            op.latency = latency
        self.program.append(op)
        self.unplaced.append(op)
        if op.dst_valid:
            self.last_writer[op.dst] = op
        if op.fdst_write:
            self.last_flags_writer[op.fdst] = op
        return op

    def flags_latency(self):
        return self.random.weighted([(70, 1), (20, 2), (7, 4), (3, 12)])

    def alu(self, sources=(), dst=True, writes_flags=False, flags=None, cond=None,
            nzcv=None, latency=None):
        op = self.begin(model.CLASS_ALU)
        self.set_sources(op, sources)
        self.set_flags_read(op, flags, cond)
        return self.finish(op, dst=dst, writes_flags=writes_flags, nzcv=nzcv, latency=latency)

    def select(self, true_source, false_source, flags="latest", cond=None, writes_flags=False):
        op = self.begin(model.CLASS_ALU)
        op.select = 1
        self.set_sources(op, [true_source, false_source])
        self.set_flags_read(op, flags, cond)
        for source in (true_source, false_source):
            if isinstance(source, MicroOp) and self.program and source is self.program[-1]:
                source.private = True
        return self.finish(op, dst=True, writes_flags=writes_flags)

    def multiply(self, sources=(), writes_flags=False):
        op = self.begin(model.CLASS_MUL)
        self.set_sources(op, sources)
        return self.finish(op, dst=True, writes_flags=writes_flags)

    def branch(self, sources=(), flags="latest", cond=None):
        op = self.begin(model.CLASS_BRANCH)
        self.set_sources(op, sources)
        self.set_flags_read(op, flags, cond)
        return self.finish(op)

    def load(self, sources=("old",), latency=None):
        op = self.begin(model.CLASS_ADDR)
        op.lsq = self.new_lsq()
        self.set_sources(op, sources)
        if latency is None:
            latency = self.random.weighted([(60, 4), (20, 3), (10, 5), (7, 9), (3, 14)])
        return self.finish(op, dst=True, latency=latency)

    def store(self, sources=("old", "old")):
        op = self.begin(model.CLASS_ADDR)
        op.lsq = self.new_lsq()
        self.set_sources(op, sources)
        return self.finish(op)

    def new_lsq(self):
        lsq = self.next_lsq
        self.next_lsq = (self.next_lsq + 1) % 128
        return lsq

    def group(self, ops, positions=None, comment=None):
        if positions is None:
            positions = list(range(len(ops)))
        if list(ops) != self.unplaced[:len(ops)]:
            raise AssertionError("micro-ops must be grouped in the order they were made")
        if len(positions) != len(ops) or sorted(set(positions)) != list(positions):
            raise AssertionError("bad slot positions")
        del self.unplaced[:len(ops)]
        if comment is not None:
            self.comments.setdefault(len(self.groups), []).append(comment)
        words = [0] * model.GROUP
        mask = 0
        for op, position in zip(ops, positions):
            op.group = len(self.groups)
            words[position] = op.encode()
            mask |= 1 << position
        for position in range(model.GROUP):
            if not (mask >> position) & 1 and self.random_idle_fields:
                words[position] = self.random.bits(64) | (self.random.bits(64) << 64) \
                    | (self.random.bits(20) << 128)
        self.groups.append((mask, words))

    def random_positions(self, count):
        positions = list(range(model.GROUP))
        chosen = []
        for _ in range(count):
            chosen.append(positions.pop(self.random.below(len(positions))))
        return sorted(chosen)

    def comment(self, text):
        self.comments.setdefault(len(self.groups), []).append(text)


def kind_of(op):
    if op.port_class == model.CLASS_MUL:
        return "mul"
    if op.port_class == model.CLASS_ADDR:
        return "load" if op.dst_valid else "store"
    return "single"


def build(stream):
    """Model entries of a finished stream."""
    if stream.unplaced:
        raise AssertionError(f"{len(stream.unplaced)} micro-ops left out of every group")
    entries = model.build_entries(stream.groups)
    choices = {}
    for entry in entries:
        op = stream.program[entry.first.order]
        choices[entry.seq] = (op.nzcv, op.latency)
    return model.resolve(entries, choices)
