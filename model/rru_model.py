#!/usr/bin/env python3
# Bottrop-RRU reference model

import argparse
import dataclasses
import itertools
import pathlib
import sys

MASK64 = (1 << 64) - 1
ADDRESS_MASK = (1 << 34) - 1
BLOCK_MASK = (1 << 28) - 1
LINKS = 4
TAGS = 128
ATOMIC_SLOTS = 32
# Cycles that a slot stays held inside the unit on top of the link round trip: 4 from allocation
# to the header on the link, 6 from the response's last flit until the slot is free again.
SLOT_HOLD_CYCLES = 10
WORD_MULTIPLIER = 0x9E3779B97F4A7C15
MAX_CANDIDATES = 64

# vector record types, bits 127:124 of a record's first word
RECORD_REQUEST = 0x1
RECORD_COUNTERS = 0x2
RECORD_EPOCH_END = 0x3
RECORD_GOLDEN = 0x4
RECORD_HEADER = 0x5
RECORD_LENGTH_COUNTERS = 0x6
RECORD_PAUSE = 0x7
RECORD_BARRIER = 0x8
RECORD_RATE = 0x9
RECORD_FILE_END = 0xF
VECTOR_VERSION = 1

# ordering checks that the bench makes at a request's dispatch
CHECK_NONE = 0
CHECK_AFTER_DONE = 1
CHECK_BEFORE_RELEASE = 2
CHECK_BEFORE_DONE = 3

GOLDEN_ADDRESSES = (0x0, 0x8, 0x1238, 0x3FFFFFFF8)


def link_of_flow(flow):
    link = 0
    for shift in range(0, 16, 2):
        link ^= (flow >> shift) & 3
    return link


def initial_word(word_index):
    return ((word_index + 1) * WORD_MULTIPLIER) & MASK64


def atomic_rate(round_trip, slots=ATOMIC_SLOTS):
    """Highest rate of atomics, in requests per cycle, for a link round trip in cycles.

    A slot is held for SLOT_HOLD_CYCLES inside the unit plus the round trip. An atomic that finds
    every slot held waits at the queue head, so the reads behind it wait too, and a stream that
    is half atomics carries its reads at this rate as well.
    """
    return min(1.0, slots / (SLOT_HOLD_CYCLES + round_trip))


@dataclasses.dataclass
class Request:
    opcode: int = 0
    flits: int = 1
    address: int = 0
    flow: int = 0
    source: int = 0
    operand: int = 0
    status: int = 0
    wrong_length: int | None = None
    stale_after: bool = False
    stale_duplicate: bool = False
    delay: int = 0
    gap: int = 0
    checks: list = dataclasses.field(default_factory=list)

    @property
    def atomic(self):
        return self.opcode >= 8

    @property
    def link(self):
        return link_of_flow(self.flow)

    @property
    def aligned(self):
        return (self.address & 0xF) == 0 and ((self.address >> 4) & 3) + self.flits <= 4

    @property
    def block(self):
        return (self.address >> 6) & BLOCK_MASK

    @property
    def length_error(self):
        return self.wrong_length is not None

    def byte_addresses(self):
        return [(self.address + offset) & ADDRESS_MASK for offset in range(16 * self.flits)]

    def blocks(self):
        touched = []
        for address in self.byte_addresses():
            block = address >> 6
            if block not in touched:
                touched.append(block)
        return touched

    def encode(self):
        word = self.opcode & 0xF
        word |= ((self.flits - 1) & 3) << 4
        word |= (self.address & ADDRESS_MASK) << 6
        word |= (self.flow & 0xFFFF) << 40
        word |= (self.source & 0xFF) << 56
        word |= (self.operand & MASK64) << 64
        return word

    @classmethod
    def decode(cls, word):
        return cls(opcode=word & 0xF,
                   flits=((word >> 4) & 3) + 1,
                   address=(word >> 6) & ADDRESS_MASK,
                   flow=(word >> 40) & 0xFFFF,
                   source=(word >> 56) & 0xFF,
                   operand=(word >> 64) & MASK64)

    def validate(self):
        if not 1 <= self.flits <= 4:
            raise ValueError(f"request of {self.flits} flits")
        if self.atomic and self.address & 7:
            raise ValueError(f"atomic at {self.address:#x} is not on a 64-bit word")
        if self.wrong_length is not None and not 1 <= self.wrong_length <= 4:
            raise ValueError("a wrong length must be one to four flits")
        if self.wrong_length == self.flits:
            raise ValueError("a wrong length must differ from the request's")
        if not self.atomic and self.operand:
            raise ValueError("a read carries a zero operand")
        for kind, reference in self.checks:
            if kind not in (CHECK_AFTER_DONE, CHECK_BEFORE_RELEASE, CHECK_BEFORE_DONE):
                raise ValueError(f"unknown check {kind}")
        if len(self.checks) > 2:
            raise ValueError("at most two checks per request")


@dataclasses.dataclass
class Barrier:
    """The fabric sends nothing more until every earlier response has left its client port."""


@dataclasses.dataclass
class CounterCheck:
    """A barrier after which the bench reads every count register over the ring."""


@dataclasses.dataclass
class Pause:
    """The fabric stops until the bench resumes it; no ordering follows from it."""


@dataclasses.dataclass
class RateCheck:
    """The bench measures the atomic rate over the stream and compares it with atomic_rate()."""
    round_trip: int = 100
    tolerance_percent: float = 1.0


@dataclasses.dataclass
class Counters:
    misaligned: int = 0
    stale: list = dataclasses.field(default_factory=lambda: [0] * LINKS)
    length_error: list = dataclasses.field(default_factory=lambda: [0] * LINKS)

    def copy(self):
        return Counters(self.misaligned, list(self.stale), list(self.length_error))


@dataclasses.dataclass
class Response:
    index: int
    link: int
    source: int
    status: int
    length_error: bool
    flits: int
    candidates: list
    initial: bool


class Epoch:
    """Expected outcome of one request stream between two core resets."""

    def __init__(self, items, earlier_atomic_blocks=frozenset()):
        self.items = list(items)
        self.requests = [item for item in self.items if isinstance(item, Request)]
        for request in self.requests:
            request.validate()
        self._barrier_before = []
        self._counter_marks = []
        barriers_seen = 0
        for item in self.items:
            if isinstance(item, Request):
                self._barrier_before.append(barriers_seen)
            elif isinstance(item, (Barrier, CounterCheck)):
                barriers_seen += 1
            if isinstance(item, CounterCheck):
                self._counter_marks.append(len(self._barrier_before))
        for index, request in enumerate(self.requests):
            for kind, reference in request.checks:
                if not 0 <= reference < index:
                    raise ValueError(f"request {index} checks against request {reference}")
        self._index_atomics()
        reused = earlier_atomic_blocks & self.touched_blocks()
        if reused:
            raise ValueError(f"blocks {sorted(reused)} were changed by atomics in an earlier epoch")
        self.responses = [self._response(index) for index in range(len(self.requests))]

    # atomics of each block, in fabric order
    def _index_atomics(self):
        self.atomics = {}
        self.atomic_position = {}
        for index, request in enumerate(self.requests):
            if request.atomic:
                sequence = self.atomics.setdefault(request.block, [])
                self.atomic_position[index] = len(sequence)
                sequence.append(index)
        self._state_words = {}
        for block, sequence in self.atomics.items():
            states = [{}]
            for index in sequence:
                request = self.requests[index]
                word = request.address >> 3
                following = dict(states[-1])
                following[word] = (following.get(word, 0) + request.operand) & MASK64
                states.append(following)
            self._state_words[block] = states

    def touched_blocks(self):
        touched = set()
        for request in self.requests:
            touched.update(request.blocks())
        return touched

    def atomic_blocks(self):
        return frozenset(self.atomics)

    def word(self, block, state, word_index):
        added = self._state_words[block][state].get(word_index, 0) if block in self._state_words else 0
        return (initial_word(word_index) + added) & MASK64

    # Count the atomics of a block that every legal order executes before read `index`.
    # An atomic is certain to be earlier when a later request, up to the read itself, matched
    # its block at the queue head (that request waited for the atomic's done report), or
    # when a barrier separates them.
    def executed_before(self, index, block):
        sequence = self.atomics.get(block, [])
        threshold = -1
        for later in range(index, -1, -1):
            if self.requests[later].block == block:
                threshold = later
                break
        barrier = self._barrier_before[index]
        for earlier in range(index - 1, -1, -1):
            if self._barrier_before[earlier] < barrier:
                threshold = max(threshold, earlier + 1)
                break
        return sum(1 for atomic in sequence if atomic < threshold)

    # Count the atomics of a block that some legal order executes before read `index`: every
    # older one and every younger one that the fabric sends before the next barrier.
    def executable_before(self, index, block):
        sequence = self.atomics.get(block, [])
        barrier = self._barrier_before[index]
        return sum(1 for atomic in sequence if self._barrier_before[atomic] == barrier or atomic < index)

    def read_bytes(self, addresses, states):
        data = []
        for address in addresses:
            block = address >> 6
            value = self.word(block, states.get(block, 0), address >> 3)
            data.append((value >> (8 * (address & 7))) & 0xFF)
        return data

    def _read_candidates(self, request, index):
        ranges = []
        blocks = request.blocks()
        for block in blocks:
            low = self.executed_before(index, block)
            high = self.executable_before(index, block)
            ranges.append(range(low, high + 1))
        candidates = []
        for combination in itertools.product(*ranges):
            states = dict(zip(blocks, combination))
            data = self.read_bytes(request.byte_addresses(), states)
            flits = tuple(int.from_bytes(bytes(data[16 * k:16 * k + 16]), "little") for k in range(request.flits))
            if flits not in candidates:
                candidates.append(flits)
        return candidates

    def _atomic_flits(self, request, index):
        position = self.atomic_position[index]
        old = self.word(request.block, position, request.address >> 3)
        new = (old + request.operand) & MASK64
        return tuple([(new << 64) | old] + [(k << 64) | old for k in range(1, request.flits)])

    def _response(self, index):
        request = self.requests[index]
        if request.length_error:
            candidates = [(0,)]
        elif request.atomic:
            candidates = [self._atomic_flits(request, index)]
        else:
            candidates = self._read_candidates(request, index)
        if len(candidates) > MAX_CANDIDATES:
            raise ValueError(f"request {index} has {len(candidates)} legal answers; add a barrier")
        initial = False
        if not request.atomic and not request.length_error and len(candidates) == 1:
            data = self.read_bytes(request.byte_addresses(), {})
            flits = tuple(int.from_bytes(bytes(data[16 * k:16 * k + 16]), "little") for k in range(request.flits))
            initial = candidates[0] == flits
        return Response(index=index, link=request.link, source=request.source, status=request.status,
                        length_error=request.length_error, flits=1 if request.length_error else request.flits,
                        candidates=candidates, initial=initial)

    def ports(self):
        streams = [[] for _ in range(LINKS)]
        for response in self.responses:
            streams[response.link].append(response)
        return streams

    def counters(self, upto=None):
        counters = Counters()
        for request in self.requests[:upto]:
            if not request.aligned:
                counters.misaligned = (counters.misaligned + 1) & 0xFFFF
            if request.stale_after:
                counters.stale[request.link] = (counters.stale[request.link] + 1) & 0xFFFF
            if request.length_error:
                counters.length_error[request.link] = (counters.length_error[request.link] + 1) & 0xFFFF
        return counters

    def counter_checks(self):
        return [self.counters(mark) for mark in self._counter_marks]


def expect(epochs):
    """Expected outcome of each epoch; an epoch must not touch a block that an earlier one changed."""
    results = []
    changed = frozenset()
    for items in epochs:
        epoch = Epoch(items, changed)
        changed = changed | epoch.atomic_blocks()
        results.append(epoch)
    return results


# vector files

def _meta(request, response, index):
    meta = RECORD_REQUEST << 124
    meta |= request.link
    meta |= (request.status & 3) << 2
    if request.length_error:
        meta |= 1 << 4
        meta |= (request.wrong_length - 1) << 5
    meta |= int(request.stale_after) << 7
    meta |= int(request.stale_duplicate) << 8
    meta |= int(not response.initial) << 10
    meta |= int(response.length_error) << 11
    meta |= (response.flits - 1) << 12
    meta |= (len(response.candidates) if not response.initial else 0) << 16
    meta |= (request.delay & 0xFFFF) << 24
    meta |= (request.gap & 0xFFFF) << 40
    for slot, (kind, reference) in enumerate(request.checks):
        meta |= kind << (56 + 4 * slot)
        meta |= reference << (64 + 16 * slot)
    meta |= index << 96
    return meta


# Expected rate in millionths of a request per cycle, round trip, tolerance in tenths of a percent,
# slot count and hold cycles.
def _rate_record(check):
    word = RECORD_RATE << 124
    word |= round(1e6 * atomic_rate(check.round_trip)) & 0xFFFFFFFF
    word |= (check.round_trip & 0xFFFF) << 32
    word |= round(10 * check.tolerance_percent) << 48
    word |= ATOMIC_SLOTS << 64
    word |= SLOT_HOLD_CYCLES << 80
    return word


def encode_epochs(epochs):
    words = []
    golden = [(RECORD_GOLDEN << 124) | (address << 64) | initial_word(address >> 3) for address in GOLDEN_ADDRESSES]
    body = []
    for epoch in expect(epochs):
        marks = iter(epoch.counter_checks())
        index = 0
        for item in epoch.items:
            if isinstance(item, Request):
                response = epoch.responses[index]
                body.append(_meta(item, response, index))
                body.append(item.encode())
                if not response.initial:
                    for candidate in response.candidates:
                        body.extend(candidate)
                index += 1
            elif isinstance(item, CounterCheck):
                counters = next(marks)
                first = (RECORD_COUNTERS << 124) | counters.misaligned
                second = RECORD_LENGTH_COUNTERS << 124
                for link in range(LINKS):
                    first |= counters.stale[link] << (16 + 16 * link)
                    second |= counters.length_error[link] << (16 * link)
                body.extend([first, second])
            elif isinstance(item, Barrier):
                body.append(RECORD_BARRIER << 124)
            elif isinstance(item, Pause):
                body.append(RECORD_PAUSE << 124)
            elif isinstance(item, RateCheck):
                body.append(_rate_record(item))
        body.append(RECORD_EPOCH_END << 124)
    body.append(RECORD_FILE_END << 124)
    total = 1 + len(golden) + len(body)
    words.append((RECORD_HEADER << 124) | (len(epochs) << 48) | (VECTOR_VERSION << 32) | total)
    words.extend(golden)
    words.extend(body)
    return words


def write_vectors(path, epochs, command):
    words = encode_epochs(epochs)
    lines = [f"// Generated by {command}"]
    lines.extend(f"{word:032x}" for word in words)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return len(words)


def read_vectors(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def describe(words):
    """Yield one readable line per record of a vector file."""
    position = 0
    while position < len(words):
        word = words[position]
        kind = word >> 124
        if kind == RECORD_REQUEST:
            request = Request.decode(words[position + 1])
            count = (word >> 16) & 0xFF if (word >> 10) & 1 else 0
            flits = ((word >> 12) & 3) + 1
            kind_name = "atomic" if request.atomic else "read"
            yield (f"request {(word >> 96) & 0xFFFF:4d} {kind_name:6s} {request.address:#011x} x{request.flits}"
                   f" link {word & 3} source {request.source:#04x} status {(word >> 2) & 3}"
                   f" length_error {(word >> 11) & 1} flits {flits}"
                   f" answers {count if count else 'initial'}")
            position += 2 + count * flits
        elif kind == RECORD_COUNTERS:
            following = words[position + 1]
            stale = [(word >> (16 + 16 * link)) & 0xFFFF for link in range(LINKS)]
            length = [(following >> (16 * link)) & 0xFFFF for link in range(LINKS)]
            yield f"counters misaligned {word & 0xFFFF} stale {stale} length_error {length}"
            position += 2
        elif kind == RECORD_RATE:
            yield (f"rate check {(word & 0xFFFFFFFF) / 1e6:.6f} atomics per cycle at a round trip of"
                   f" {(word >> 32) & 0xFFFF} cycles, within {((word >> 48) & 0xFFFF) / 10:.1f}%"
                   f" ({(word >> 64) & 0xFFFF} slots, {(word >> 80) & 0xFFFF} cycles held inside)")
            position += 1
        else:
            names = {RECORD_EPOCH_END: "epoch end", RECORD_GOLDEN: "initial word", RECORD_HEADER: "header",
                     RECORD_PAUSE: "pause", RECORD_BARRIER: "barrier", RECORD_FILE_END: "end"}
            yield f"{names.get(kind, f'unknown record {kind:#x}')} {word & ((1 << 124) - 1):#x}"
            position += 1


def parse_stream(text):
    """Epochs of a request stream written one request, barrier or reset per line."""
    epochs = [[]]
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "barrier":
            epochs[-1].append(Barrier())
            continue
        if words[0] == "reset":
            epochs.append([])
            continue
        if words[0] not in ("read", "atomic") or len(words) < 3:
            raise ValueError(f"line {number}: expected read or atomic, an address and a flit count")
        fields = {"opcode": 8 if words[0] == "atomic" else 0, "address": int(words[1], 0), "flits": int(words[2], 0)}
        for option in words[3:]:
            name, _, value = option.partition("=")
            if name == "stale":
                fields["stale_after"] = True
            elif name in ("flow", "source", "operand", "status", "wrong_length", "opcode"):
                fields[name] = int(value, 0)
            else:
                raise ValueError(f"line {number}: unknown field {name}")
        epochs[-1].append(Request(**fields))
    return epochs


def report(epochs):
    """Yield the expected stream of every client port, epoch by epoch."""
    for number, epoch in enumerate(expect(epochs)):
        yield f"epoch {number}"
        for link, stream in enumerate(epoch.ports()):
            yield f"  cli{link}"
            for response in stream:
                yield (f"    request {response.index} source {response.source:#04x} status {response.status}"
                       f" length_error {int(response.length_error)} flits {response.flits}"
                       f" answers {len(response.candidates)}")
                for answer, flits in enumerate(response.candidates):
                    yield f"      {answer}: " + " ".join(f"{flit:032x}" for flit in flits)
        counters = epoch.counters()
        yield (f"  counters misaligned {counters.misaligned} stale {counters.stale}"
               f" length_error {counters.length_error}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bottrop-RRU reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the bench's vector files")
    vectors.add_argument("folder", type=pathlib.Path)
    vectors.add_argument("--case", action="append", help="only this case (repeatable)")
    show = commands.add_parser("show", help="print a vector file record by record")
    show.add_argument("file", type=pathlib.Path)
    expected = commands.add_parser("expect", help="print each client port's responses to a request stream")
    expected.add_argument("file", type=pathlib.Path, help="one request, 'barrier' or 'reset' per line")
    arguments = parser.parse_args(argv)

    if arguments.command == "vectors":
        # Take the classes from the imported module, which the cases also use, not from __main__.
        sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
        import rru_cases
        import rru_model
        names = arguments.case or list(rru_cases.CASES)
        arguments.folder.mkdir(parents=True, exist_ok=True)
        for name in names:
            epochs = rru_cases.CASES[name]()
            path = arguments.folder / f"{name}.hex"
            count = rru_model.write_vectors(path, epochs, f"make vectors ({rru_cases.COMMAND})")
            print(f"wrote {path}: {count} words, {sum(len(e) for e in epochs)} items")
    elif arguments.command == "show":
        for line in describe(read_vectors(arguments.file)):
            print(line)
    else:
        for line in report(parse_stream(arguments.file.read_text())):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
