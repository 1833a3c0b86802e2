# Reference model tests

import filecmp
import pathlib
import random
import sys

import pytest

MODEL = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL))

import rru_cases  # noqa: E402
import rru_model  # noqa: E402
from rru_model import (Barrier, CounterCheck, Epoch, MASK64, Request, initial_word, link_of_flow)  # noqa: E402

ROOT = MODEL.parent
RNG = random.Random(5)


def flit(word_index):
    return (initial_word(word_index + 1) << 64) | initial_word(word_index)


def read(address, flits, link, **fields):
    return rru_cases.read(address, flits, link, RNG, **fields)


def atomic(address, link, operand, **fields):
    request = rru_cases.atomic(address, 1, link, RNG, **fields)
    request.operand = operand
    return request


# checks, each run on the model and on broken models

def check_link_hash(model):
    print("link hash: xor of the eight 2-bit groups of flow")
    assert rru_model.link_of_flow(0x0000) == 0
    assert rru_model.link_of_flow(0x0001) == 1
    assert rru_model.link_of_flow(0x0005) == 0
    assert rru_model.link_of_flow(0x8000) == 2
    assert rru_model.link_of_flow(0xFFFF) == 0
    assert rru_model.link_of_flow(0x1234) == 0b00 ^ 0b01 ^ 0b11 ^ 0b00 ^ 0b10 ^ 0b00 ^ 0b01 ^ 0b00


def check_alignment(model):
    print("alignment: 0x30 x3 and 0x08 x1 are misaligned, 0x10 x3 is aligned")
    assert not Request(address=0x30, flits=3).aligned
    assert not Request(address=0x08, flits=1).aligned
    assert not Request(address=0x20, flits=3).aligned
    assert Request(address=0x10, flits=3).aligned
    assert Request(address=0x00, flits=4).aligned
    assert Request(address=0x30, flits=1).aligned
    epoch = model([read(0x30, 3, 0), read(0x10, 3, 0), read(0x08, 1, 1)])
    assert epoch.counters().misaligned == 2


def check_initial_content(model):
    print("initial content: flit k of a read holds bytes 16k to 16k+15, little-endian")
    assert initial_word(0) == 0x9E3779B97F4A7C15
    epoch = model([read(0x40, 2, 1), read(0x1234, 1, 2)])
    assert epoch.responses[0].candidates == [(flit(8), flit(10))]
    assert epoch.responses[0].initial
    data = b"".join(initial_word(word).to_bytes(8, "little") for word in range(0x1230 >> 3, (0x1250 >> 3)))
    expected = int.from_bytes(data[4:20], "little")
    assert epoch.responses[1].candidates == [(expected,)]


def check_port_order(model):
    print("port order: each client port gets its link's responses in fabric order")
    requests = [read(0x1000 + 64 * index, 1, index % 3) for index in range(9)]
    streams = model(requests).ports()
    assert [response.index for response in streams[0]] == [0, 3, 6]
    assert [response.index for response in streams[2]] == [2, 5, 8]
    assert streams[3] == []
    assert [response.source for response in streams[1]] == [requests[index].source for index in (1, 4, 7)]


def check_atomic_chain(model):
    print("atomics: fetch-and-add on one block in fabric order, old value in flit 0")
    epoch = model([atomic(0x200, 0, 5), atomic(0x200, 1, 7), atomic(0x208, 2, 1)])
    old = initial_word(0x200 >> 3)
    assert epoch.responses[0].candidates == [(((old + 5) << 64) | old,)]
    assert epoch.responses[1].candidates == [(((old + 12) << 64) | (old + 5),)]
    neighbour = initial_word(0x208 >> 3)
    assert epoch.responses[2].candidates == [(((neighbour + 1) << 64) | neighbour,)]


def check_wait_behind_atomic(model):
    print("hazard: a younger read of an atomic's block sees the atomic")
    epoch = model([atomic(0x300, 0, 9), read(0x300, 1, 1)])
    old = initial_word(0x300 >> 3)
    assert epoch.responses[1].candidates == [((initial_word((0x300 >> 3) + 1) << 64) | (old + 9),)]


def check_older_read_free(model):
    print("free order: an older read may return the value before or after a younger atomic")
    epoch = model([read(0x400, 1, 3), atomic(0x400, 0, 3)])
    high = initial_word((0x400 >> 3) + 1) << 64
    old = initial_word(0x400 >> 3)
    assert sorted(epoch.responses[0].candidates) == [(high | old,), (high | (old + 3),)]


def check_barrier_bounds_free_order(model):
    print("free order: a barrier keeps later atomics out of an older read")
    epoch = model([read(0x500, 1, 3), Barrier(), atomic(0x500, 0, 3)])
    assert len(epoch.responses[0].candidates) == 1


def check_misaligned_match(model):
    print("misaligned: a read at 0x30 x3 matches block 0 only, so an atomic at 0x40 is free in both orders")
    epoch = model([atomic(0x640, 0, 1), read(0x630, 3, 1), atomic(0x620, 0, 1), read(0x610, 3, 2)])
    assert len(epoch.responses[1].candidates) == 2
    assert len(epoch.responses[3].candidates) == 1
    assert (epoch.responses[3].candidates[0][1] & MASK64) == (initial_word(0x620 >> 3) + 1) & MASK64


def check_errors(model):
    print("errors: a wrong length gives one zero flit with length_error, stale responses are counted")
    epoch = model([read(0x700, 4, 2, wrong_length=2, status=1), read(0x740, 1, 2, stale_after=True),
                   atomic(0x780, 1, 4, wrong_length=3), read(0x780, 1, 0), CounterCheck()])
    response = epoch.responses[0]
    assert (response.flits, response.length_error, response.status, response.candidates) == (1, True, 1, [(0,)])
    assert epoch.counter_checks()[0].stale == [0, 0, 1, 0]
    assert epoch.counter_checks()[0].length_error == [0, 1, 1, 0]
    old = initial_word(0x780 >> 3)
    assert epoch.responses[3].candidates[0][0] & MASK64 == old + 4


def check_epochs(model):
    print("epochs: a block changed by an atomic is not used after a reset")
    rru_model.expect([[read(0x800, 1, 0)], [read(0x800, 1, 0)]])
    with pytest.raises(ValueError):
        rru_model.expect([[atomic(0x800, 0, 1)], [read(0x810, 1, 0)]])


CHECKS = [check_link_hash, check_alignment, check_initial_content, check_port_order, check_atomic_chain,
          check_wait_behind_atomic, check_older_read_free, check_barrier_bounds_free_order,
          check_misaligned_match, check_errors, check_epochs]


@pytest.mark.parametrize("check", CHECKS, ids=[check.__name__ for check in CHECKS])
def test_model(check):
    check(Epoch)


# broken models that the checks must reject

class NoWait(Epoch):
    def executed_before(self, index, block):
        return 0


class NoFreeOrder(Epoch):
    def executable_before(self, index, block):
        return self.executed_before(index, block)


class AllBlocks(Epoch):
    def executed_before(self, index, block):
        sequence = self.atomics.get(block, [])
        return sum(1 for atomic in sequence if atomic < index)


@pytest.mark.parametrize("broken, check", [(NoWait, check_wait_behind_atomic),
                                            (NoFreeOrder, check_older_read_free),
                                            (AllBlocks, check_misaligned_match)],
                         ids=["no_wait", "no_free_order", "all_blocks"])
def test_broken_model_fails(broken, check):
    print(f"broken model {broken.__name__} must fail {check.__name__}")
    with pytest.raises(AssertionError):
        check(broken)


def test_atomic_rate():
    print("atomic rate: ATOMIC_SLOTS / (10 + R), never above one a cycle, carried in the vectors")
    assert rru_model.ATOMIC_SLOTS == 32
    assert rru_model.atomic_rate(100) == pytest.approx(32 / 110)
    assert rru_model.atomic_rate(100, slots=80) == pytest.approx(80 / 110)
    assert rru_model.atomic_rate(22) == 1.0
    assert rru_model.atomic_rate(12) == 1.0
    words = rru_model.encode_epochs([[rru_model.RateCheck(round_trip=100, tolerance_percent=1.0)]])
    assert "rate check 0.290909 atomics per cycle at a round trip of 100 cycles, within 1.0%" \
        " (32 slots, 10 cycles held inside)" in list(rru_model.describe(words))


def test_vector_round_trip():
    print("vectors: encode and decode a request")
    request = Request(opcode=8, flits=3, address=0x2_1234_5670, flow=0xBEEF, source=0x5A, operand=MASK64)
    assert Request.decode(request.encode()) == Request(opcode=8, flits=3, address=0x2_1234_5670, flow=0xBEEF,
                                                       source=0x5A, operand=MASK64)


def test_cases_are_current(tmp_path):
    print("vectors: tests/cases matches what the model writes now")
    for name, build in rru_cases.CASES.items():
        fresh = tmp_path / f"{name}.hex"
        rru_model.write_vectors(fresh, build(), f"make vectors ({rru_cases.COMMAND})")
        committed = ROOT / "tests" / "cases" / f"{name}.hex"
        assert committed.exists(), f"{committed} is missing; run make vectors"
        assert filecmp.cmp(fresh, committed, shallow=False), f"{committed} is stale; run make vectors"
        print(f"  {name}: current")


def test_command_line(tmp_path, capsys):
    print("command line: expect prints each port's responses to a stream")
    stream = tmp_path / "stream.txt"
    stream.write_text("read 0x40 2 flow=0x1 source=0x11\n"
                      "atomic 0x40 1 flow=0x2 source=0x22 operand=1\n"
                      "barrier\n"
                      "read 0x48 1 flow=0x1 source=0x33 wrong_length=2\n")
    assert rru_model.main(["expect", str(stream)]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert "  cli1" in lines and "  cli2" in lines
    assert any("request 0 source 0x11" in line and "answers 2" in line for line in lines)
    assert any("request 2 source 0x33" in line and "length_error 1 flits 1" in line for line in lines)
    assert lines[-1] == "  counters misaligned 1 stale [0, 0, 0, 0] length_error [0, 1, 0, 0]"
