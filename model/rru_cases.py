# Request streams of the bench's runs

import random

from rru_model import (ATOMIC_SLOTS, Barrier, CHECK_AFTER_DONE, CHECK_BEFORE_DONE, CHECK_BEFORE_RELEASE,
                       CounterCheck, LINKS, MASK64, Pause, RateCheck, Request, TAGS, link_of_flow)

COMMAND = "python3 model/rru_model.py vectors tests/cases"
BIST_SWEEP = 9
RATE_ROUND_TRIP = 100
RATE_PAIRS = 640


def flow_for(link, rng):
    flow = rng.getrandbits(16)
    return flow ^ (link_of_flow(flow) ^ link)


def read(address, flits, link, rng, **fields):
    return Request(opcode=0, flits=flits, address=address, flow=flow_for(link, rng),
                   source=rng.getrandbits(8), **fields)


def atomic(address, flits, link, rng, **fields):
    return Request(opcode=8, flits=flits, address=address, flow=flow_for(link, rng),
                   source=rng.getrandbits(8), operand=rng.getrandbits(64) | 1, **fields)


def aligned_flits(offset, rng):
    return rng.randint(1, 4 - ((offset >> 4) & 3))


def decorate(request, rng, errors):
    if rng.random() < 0.08:
        request.status = rng.randint(1, 3)
    if errors and rng.random() < 0.03:
        request.wrong_length = rng.choice([n for n in range(1, 5) if n != request.flits])
    if errors and rng.random() < 0.03:
        request.stale_after = True
        request.stale_duplicate = rng.random() < 0.5
    if rng.random() < 0.1:
        request.gap = rng.randint(1, 5)
    return request


# Mix reads and atomics on four adjacent shared blocks with reads of private blocks.
def random_phase(rng, base, count, errors=True):
    items = []
    shared = [base + 64 * block for block in range(4)]
    for _ in range(count):
        choice = rng.random()
        link = rng.randrange(LINKS)
        if choice < 0.35:
            offset = rng.choice([0x00, 0x10, 0x20, 0x30, 0x00, 0x08])
            flits = 1 if offset & 0xF else aligned_flits(offset, rng)
            request = atomic(rng.choice(shared) + offset, flits, link, rng)
        elif choice < 0.75:
            if rng.random() < 0.15:
                address = rng.choice(shared) + rng.randrange(64)
                request = read(address, rng.randint(1, 4), link, rng)
            else:
                offset = 16 * rng.randrange(4)
                request = read(rng.choice(shared) + offset, aligned_flits(offset, rng), link, rng)
        else:
            offset = 16 * rng.randrange(4)
            address = base + 0x10000 + 64 * rng.randrange(4096) + offset
            request = read(address, aligned_flits(offset, rng), link, rng)
        items.append(decorate(request, rng, errors))
    items.append(Barrier())
    return items


def link_counts(items):
    counts = [0] * LINKS
    for item in items:
        if isinstance(item, Request):
            counts[item.link] += 1
    return counts


# Hold every atomic slot with slow atomics and send reads behind them, so that each read's response
# arrives while all slots are held. An atomic after the reads must then wait for the first done
# report. Repeat until a read has done this on every tag of every link.
def slot_fills(items, rng, base):
    counts = link_counts(items)
    covered = set()
    fill = 0
    while len(covered) < LINKS * TAGS:
        if fill == 4:
            raise ValueError("four slot fills leave tags without a read")
        start = base + 0x10000 * fill
        for index in range(ATOMIC_SLOTS):
            link = index % LINKS
            items.append(atomic(start + 64 * index, 1, link, rng, delay=420))
            counts[link] += 1
        for index in range(72 * LINKS):
            link = index % LINKS
            covered.add((link, counts[link] % TAGS))
            items.append(read(start + 0x2000 + 64 * index, 1, link, rng, delay=4))
            counts[link] += 1
        items.append(atomic(start + 0x8000, 1, fill % LINKS, rng, delay=20))
        counts[fill % LINKS] += 1
        fill += 1
    items.append(Barrier())


# Answer the tags of each group of eight with the oldest, then the youngest, last, so that finished
# tags wait for release while their neighbours finish. Wrong lengths and status codes alternate
# from tag to tag, and in the first pass every response is followed by a duplicate.
def tag_groups(items, rng, base):
    counts = link_counts(items)
    address = base
    for link in range(LINKS):
        while counts[link] % 8:
            items.append(read(address, 1, link, rng))
            address += 64
            counts[link] += 1
    for slow in (0, 7):
        for index in range(TAGS * LINKS):
            link = index % LINKS
            offset = counts[link] % 8
            request = read(address, 1, link, rng, delay=150 if offset == slow else 10, status=offset % 4,
                           stale_after=slow == 0, stale_duplicate=slow == 0)
            if offset % 2:
                request.wrong_length = 2
            items.append(request)
            address += 64
            counts[link] += 1
    items.append(Barrier())


def workload():
    rng = random.Random(11)
    items = []
    for index in range(2600):
        link = index % LINKS
        items.append(Request(opcode=0, flits=4, address=0x1000000 + 64 * index, flow=flow_for(link, rng),
                             source=index & 0xFF))
    return [items]


def random_case():
    rng = random.Random(21)
    items = []
    for phase in range(16):
        items += random_phase(rng, 0x200000, 36)
    # more atomics in flight than there are slots
    burst = [atomic(0x400000 + 64 * index, 1, rng.randrange(LINKS), rng, delay=rng.randint(250, 350))
             for index in range(80)]
    items += burst + [Barrier()]
    items += [read(0x400000 + 64 * index, 1, rng.randrange(LINKS), rng) for index in range(0, 80, 8)]
    items.append(Barrier())

    # An atomic on every tag of every link, then a read of each atomic's block, which waits
    # for the atomic's done report.
    blocks = []
    for index in range(4 * 130):
        address = 0x440000 + 64 * index
        request = atomic(address, 1, index % LINKS, rng, delay=rng.randint(4, 40))
        if rng.random() < 0.1:
            request.wrong_length = 2
        items.append(request)
        blocks.append(address)
    items.append(Barrier())
    for address in blocks:
        request = read(address, rng.randint(1, 4), rng.randrange(LINKS), rng)
        if rng.random() < 0.1:
            request.wrong_length = 1 if request.flits != 1 else 2
        items.append(request)
    items += [Barrier(), CounterCheck()]
    return [items]


def backpressure():
    rng = random.Random(31)
    items = []
    for phase in range(6):
        items += random_phase(rng, 0x500000, 30)
    items.append(Pause())
    for phase in range(6):
        items += random_phase(rng, 0x500000, 30)
    items.append(CounterCheck())
    return [items]


def reset_core():
    rng = random.Random(41)
    before = []
    for link in range(LINKS):
        before.append(read(0x600000 + 0x100 * link, 1, link, rng, stale_after=True))
        before.append(read(0x600040 + 0x100 * link, 4, link, rng, wrong_length=2))
    before += [read(0x600808, 1, 0, rng), read(0x600830, 3, 1, rng)]
    before += random_phase(rng, 0x610000, 30, errors=False)
    before += [CounterCheck(), Pause()]
    for phase in range(8):
        before += random_phase(rng, 0x620000, 40, errors=False)
    after = [read(0x700000, 4, 2, rng), Pause()]
    after += [read(0x700108, 1, 3, rng), read(0x700200, 2, 0, rng, stale_after=True)]
    for phase in range(4):
        after += random_phase(rng, 0x710000, 36)
    after.append(CounterCheck())
    return [before, after]


def reset_ring():
    rng = random.Random(51)
    items = [read(0x800008, 1, 0, rng, stale_after=True), read(0x800100, 2, 3, rng, wrong_length=4)]
    for phase in range(3):
        items += random_phase(rng, 0x810000, 36)
    items.append(Pause())
    for phase in range(8):
        items += random_phase(rng, 0x810000, 36)
    items.append(CounterCheck())
    return [items]


# One short epoch per reset; each uses blocks of its own.
def reset_both():
    rng = random.Random(61)
    epochs = []
    for epoch in range(67):
        base = 0x900000 + 0x20000 * epoch
        items = [read(base + 0x1000, 4, rng.randrange(LINKS), rng)]
        items += random_phase(rng, base, 30)[:-1]
        items.append(Pause())
        epochs.append(items)
    epochs[-1] = epochs[-1][:-1] + [Barrier(), CounterCheck()]
    return epochs


def bist():
    rng = random.Random(71)
    items = [Pause()]
    for phase in range(2):
        items += random_phase(rng, 0xA00000, 30)
    items.append(Pause())
    for link in range(1, LINKS):
        items += [read(0xA10000 + 0x1000 * link + 64 * index, 4, link, rng) for index in range(8)]
    items += [read(0xA20000 + 64 * index, 2, 0, rng) for index in range(140)]
    items.append(Pause())
    for phase in range(2):
        items += random_phase(rng, 0xA30000, 30)
    items.append(Pause())

    # Each repeat holds an atomic and a read on link 0 and a read on every other link, which the
    # bench answers at a later offset from each node's BIST request.
    for repeat in range(BIST_SWEEP):
        address = 0xA40000 + 0x400 * repeat
        items.append(atomic(address, 1, 0, rng, delay=1))
        items += [read(address + 0x40 + 0x40 * link, 1, link, rng, delay=1) for link in range(LINKS)]
        items.append(Pause())
    items += [CounterCheck()]
    return [items]


def errors():
    rng = random.Random(81)
    items = []

    # stale tags, some never allocated and some answered twice, enough to set count bit 3
    for link in range(LINKS):
        base = 0xB00000 + 0x1000 * link
        for index in range(5):
            items += [read(base + 0x100 * index, 1, link, rng, stale_after=True),
                      read(base + 0x100 * index + 0x40, 2, link, rng, stale_after=index != 4,
                           stale_duplicate=True, delay=40),
                      read(base + 0x100 * index + 0x80, 1, link, rng, delay=60)]
    items.append(Barrier())

    # wrong lengths, to the oldest tag answered first and last, and on an atomic
    items += [read(0xB10000, 4, 2, rng, wrong_length=2, delay=5)]
    items += [read(0xB10040 + 64 * index, 4, 2, rng, delay=30) for index in range(3)]
    items += [read(0xB10200, 2, 2, rng, wrong_length=4, delay=80, status=2)]
    items += [read(0xB10240 + 64 * index, 1, 2, rng, delay=10) for index in range(2)]
    first = len([item for item in items if isinstance(item, Request)])
    items += [atomic(0xB10400, 1, 1, rng, wrong_length=3, delay=40),
              read(0xB10400, 4, 3, rng, checks=[(CHECK_AFTER_DONE, first)]),
              atomic(0xB10408, 1, 0, rng, checks=[(CHECK_AFTER_DONE, first)])]
    items.append(Barrier())

    # block match of a misaligned read, and the misaligned count
    first = len([item for item in items if isinstance(item, Request)])
    items += [atomic(0xB20040, 1, 0, rng, delay=300),
              read(0xB20030, 3, 1, rng, delay=5, checks=[(CHECK_BEFORE_DONE, first)]),
              atomic(0xB20120, 1, 0, rng, delay=300),
              read(0xB20110, 3, 2, rng, delay=5, checks=[(CHECK_AFTER_DONE, first + 2)])]
    items += [read(0xB20208, 1, 3, rng), read(0xB20220, 3, 0, rng), read(0xB20300, 4, 1, rng),
              read(0xB20330, 1, 2, rng), read(0xB20410, 3, 3, rng)]
    items.append(Barrier())

    # an atomic answered ahead of an older response on its link frees its slot
    first = len([item for item in items if isinstance(item, Request)])
    items += [read(0xB30000, 4, 0, rng, delay=400),
              atomic(0xB30100, 1, 0, rng, delay=10),
              read(0xB30100, 2, 1, rng, delay=5,
                   checks=[(CHECK_AFTER_DONE, first + 1), (CHECK_BEFORE_RELEASE, first)])]
    items.append(Barrier())

    # reads and atomics behind an atomic in flight on their block
    first = len([item for item in items if isinstance(item, Request)])
    items += [atomic(0xB40000, 1, 3, rng, delay=150),
              read(0xB40000, 1, 2, rng, checks=[(CHECK_AFTER_DONE, first)]),
              atomic(0xB40100, 1, 1, rng, delay=100),
              atomic(0xB40110, 1, 2, rng, delay=5, checks=[(CHECK_AFTER_DONE, first + 2)])]
    items.append(Barrier())

    # older read and younger atomic on one block, slow read and then slow atomic
    items += [read(0xB50000, 4, 3, rng, delay=200), atomic(0xB50000, 1, 0, rng, delay=5),
              read(0xB50100, 4, 0, rng, delay=5), atomic(0xB50110, 1, 3, rng, delay=200)]
    items += [Barrier(), CounterCheck()]

    slot_fills(items, rng, 0xB60000)
    tag_groups(items, rng, 0xBA0000)

    # The bench floods every link with stale responses at the pause.
    items += [CounterCheck(), Pause(), CounterCheck()]
    return [items]


# Alternate one-flit atomics and reads on blocks of their own, so that only the slots limit the
# stream. The link model takes two cycles to return a one-flit response, so a delay of R - 2 gives a
# round trip of R at the link ports.
def atomic_rate():
    rng = random.Random(101)
    items = [RateCheck(round_trip=RATE_ROUND_TRIP, tolerance_percent=1.0)]
    for index in range(RATE_PAIRS):
        link = index % LINKS
        address = 0xD00000 + 128 * index
        items.append(atomic(address, 1, link, rng, delay=RATE_ROUND_TRIP - 2))
        items.append(read(address + 64, 1, (link + 1) % LINKS, rng, delay=RATE_ROUND_TRIP - 2))
    items.append(CounterCheck())
    return [items]


def test_mode():
    rng = random.Random(91)
    items = random_phase(rng, 0xC00000, 30) + [Pause()]
    for phase in range(2):
        items += random_phase(rng, 0xC00000, 30)
    items.append(CounterCheck())
    return [items]


CASES = {
    "workload": workload,
    "random": random_case,
    "backpressure": backpressure,
    "reset_core": reset_core,
    "reset_ring": reset_ring,
    "reset_both": reset_both,
    "bist": bist,
    "errors": errors,
    "test_mode": test_mode,
    "atomic_rate": atomic_rate,
}
