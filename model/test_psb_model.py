import math
import random
import struct
import sys

import gen_vectors
from psb_model import (ACCEPTED, BEATS, ERROR_BUSY, ERROR_DUPLICATE, ERROR_SLICE, LANES, Packet,
                       PartialSumBuffer, fp32_add, root2, root4)

# canonical quiet NaN, sign bit set
NAN = 0xFFC00000
PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
MAX = 0x7F7FFFFF


# host reference

def host_add(a, b):
    # a double holds the sum of two binary32 values well enough that one more rounding to binary32
    # is still correct, so the host result is correctly rounded in every finite case
    x = struct.unpack("<f", struct.pack("<I", a))[0]
    y = struct.unpack("<f", struct.pack("<I", b))[0]
    total = x + y
    if math.isnan(total):
        return NAN
    try:
        return struct.unpack("<I", struct.pack("<f", total))[0]
    except OverflowError:
        return MINUS_INF if total < 0 else PLUS_INF


def random_pair(rng, kind):
    if kind == 0:
        return rng.getrandbits(32), rng.getrandbits(32)

    if kind == 4:
        exponents = [rng.randrange(4), rng.randrange(4)]
    elif kind == 5:
        exponents = [rng.randrange(248, 255), rng.randrange(248, 255)]
    else:
        spread = 30 if kind == 3 else 3
        first = rng.randrange(1, 255)
        second = min(max(first + rng.randrange(-spread, spread + 1), 1), 254)
        exponents = [first, second]
    a, b = [rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23) for exponent in exponents]

    if kind == 2:
        b = b & 0x7FFFFFFF | (~a & 0x80000000)
    return a, b


def test_against_host():
    rng = random.Random(11)
    failures = []
    for index in range(60000):
        a, b = random_pair(rng, index % 6)
        if fp32_add(a, b) != host_add(a, b):
            failures.append((a, b, fp32_add(a, b), host_add(a, b)))
    assert not failures, ["%08x + %08x = %08x, host %08x" % case for case in failures[:5]]


# hand cases

HAND_CASES = [
    # subnormal plus subnormal
    (0x00000001, 0x00000001, 0x00000002),
    (0x00400000, 0x00400000, 0x00800000),
    (0x007FFFFF, 0x00000001, 0x00800000),
    (0x80000003, 0x00000001, 0x80000002),
    (0x807FFFFF, 0x807FFFFF, 0x80FFFFFE),

    # subnormal from normals
    (0x00800001, 0x80800000, 0x00000001),
    (0x00C00000, 0x80800000, 0x00400000),
    (0x01000000, 0x80FFFFFF, 0x00000001),
    (0x80800000, 0x00000001, 0x807FFFFF),

    # signed zeros
    (0x00000000, 0x00000000, 0x00000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x80000000, 0x00000001, 0x00000001),
    (0x80000000, 0x80000001, 0x80000001),
    (0x3F800000, 0x80000000, 0x3F800000),

    # cancellation
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x80000001, 0x00000001, 0x00000000),
    (MAX, 0xFF7FFFFF, 0x00000000),
    (0x3F800000, 0xBF7FFFFF, 0x33800000),
    (0x3F800001, 0xBF800000, 0x34000000),

    # infinities
    (PLUS_INF, PLUS_INF, PLUS_INF),
    (MINUS_INF, MINUS_INF, MINUS_INF),
    (PLUS_INF, MINUS_INF, NAN),
    (MINUS_INF, PLUS_INF, NAN),
    (PLUS_INF, 0xFF7FFFFF, PLUS_INF),
    (MINUS_INF, 0x00000001, MINUS_INF),
    (0x80000000, MINUS_INF, MINUS_INF),

    # nan inputs
    (0x7FC00000, 0x3F800000, NAN),
    (0x7F800001, 0x00000000, NAN),
    (0xFFFFFFFF, PLUS_INF, NAN),
    (0x3F800000, 0xFFC00001, NAN),
    (MINUS_INF, 0x7FA00000, NAN),
    (0xFF800001, 0x3F800000, NAN),
    (0xFFC00000, MINUS_INF, NAN),

    # overflow
    (MAX, MAX, PLUS_INF),
    (0xFF7FFFFF, 0xFF7FFFFF, MINUS_INF),
    (0x7F000000, 0x7F000000, PLUS_INF),
    (MAX, 0x73000000, PLUS_INF),
    (MAX, 0x72FFFFFF, MAX),
    (0xFF7FFFFF, 0xF3000000, MINUS_INF),

    # ties to even
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x3F800000, 0xB3000000, 0x3F800000),
    (0x4B000000, 0x3F000000, 0x4B000000),
    (0x4B000001, 0x3F000000, 0x4B000002),
    (0xCB000001, 0xBF000000, 0xCB000002),

    # carry out of the mantissa
    (0x3FFFFFFF, 0x3FFFFFFF, 0x407FFFFF),
    (0x3F7FFFFF, 0x33000000, 0x3F800000),
    (0x3FFFFFFF, 0x34000000, 0x40000000),
    (0x3FFFFFFF, 0x33800000, 0x40000000),
    (0x3FC00000, 0x3FC00000, 0x40400000),

    # exponent gap above 25
    (0x3F800000, 0x32800000, 0x3F800000),
    (0x3F800000, 0xB2800000, 0x3F800000),
    (0x3F800001, 0xB2800000, 0x3F800001),
    (0x3F800000, 0x00000001, 0x3F800000),
    (MAX, 0x00000001, MAX),
    (0x3F800000, 0xB3000001, 0x3F7FFFFF),
    (0x4B800000, 0x00800000, 0x4B800000),
]


def test_hand_cases():
    wrong = [(a, b, fp32_add(a, b), sum_) for a, b, sum_ in HAND_CASES if fp32_add(a, b) != sum_]
    assert not wrong, ["%08x + %08x = %08x, expected %08x" % case for case in wrong]


def test_commutes():
    for a, b, sum_ in HAND_CASES:
        assert fp32_add(b, a) == sum_


def test_root_order():
    assert root4(0x3F800000, 0x33800000, 0x33800000, 0x00000000) == 0x3F800000
    assert root4(0x3F800000, 0x00000000, 0x33800000, 0x33800000) == 0x3F800001
    assert root4(MAX, MAX, 0xFF7FFFFF, 0xFF7FFFFF) == NAN
    assert root4(PLUS_INF, 0x3F800000, MINUS_INF, 0x3F800000) == NAN
    assert root4(0x3F800000, 0x7F800001, 0x3F800000, 0x3F800000) == NAN
    assert root2(MINUS_INF, PLUS_INF) == NAN
    assert root4(0x80000000, 0x80000000, 0x80000000, 0x80000000) == 0x80000000
    assert root4(0x80000000, 0x80000000, 0x80000000, 0x00000000) == 0x00000000
    assert root2(0x3F800000, 0x33800000) == 0x3F800000


# arrival protocol

def lanes_of(rng):
    return [rng.getrandbits(32) for _ in range(LANES)]


def send_tile(buffer, slot, slices, rng):
    partials = {(beat, index): lanes_of(rng) for beat in range(BEATS) for index in range(slices)}
    order = list(partials)
    rng.shuffle(order)
    roots = {}
    for beat, index in order:
        outcome, root = buffer.take(Packet(0, slot, index, beat, partials[beat, index]))
        assert outcome == ACCEPTED
        if root:
            assert root.beat == beat and beat not in roots
            roots[beat] = root
    assert len(roots) == BEATS

    for beat, root in roots.items():
        values = [partials[beat, index] for index in range(slices)]
        merge = root4 if slices == 4 else root2
        assert root.lanes == [merge(*lane) for lane in zip(*values)]
    return roots


def test_tile_four_slices():
    buffer = PartialSumBuffer()
    roots = send_tile(buffer, 5, 4, random.Random(3))
    assert {root.tile for root in roots.values()} == {5}
    assert buffer.idle(5)


def test_order_does_not_matter():
    first = send_tile(PartialSumBuffer(), 2, 4, random.Random(4))
    second = send_tile(PartialSumBuffer(), 2, 4, random.Random(4))
    assert first == second


def test_errors_and_config():
    rng = random.Random(5)
    buffer = PartialSumBuffer()
    assert buffer.take(Packet(1, 3, 0, 0, [0x4200] + [0] * 7)) == (ACCEPTED, None)
    assert buffer.take(Packet(0, 3, 2, 7, lanes_of(rng))) == (ERROR_SLICE, None)

    first = lanes_of(rng)
    assert buffer.take(Packet(0, 3, 1, 7, first)) == (ACCEPTED, None)
    assert buffer.take(Packet(0, 3, 1, 7, lanes_of(rng))) == (ERROR_DUPLICATE, None)
    assert buffer.take(Packet(1, 3, 0, 0, [0x0101] + [0] * 7)) == (ERROR_BUSY, None)

    second = lanes_of(rng)
    outcome, root = buffer.take(Packet(0, 3, 0, 7, second))
    assert outcome == ACCEPTED and root.tile == 0x42 and root.beat == 7
    assert root.lanes == [root2(x, y) for x, y in zip(second, first)]
    assert buffer.take(Packet(0, 3, 0, 7, lanes_of(rng))) == (ERROR_DUPLICATE, None)
    assert buffer.take(Packet(0, 3, 2, 8, lanes_of(rng))) == (ERROR_SLICE, None)


def test_drain_delay():
    rng = random.Random(6)
    buffer = PartialSumBuffer(drain_packets=2)
    assert buffer.take(Packet(1, 0, 0, 0, [0x0700] + [0] * 7)) == (ACCEPTED, None)
    roots = send_tile(buffer, 0, 2, rng)
    assert {root.tile for root in roots.values()} == {7}
    config = Packet(1, 0, 0, 0, [0x0901] + [0] * 7)
    assert buffer.take(config) == (ERROR_BUSY, None)
    assert buffer.take(Packet(0, 0, 0, 4, lanes_of(rng))) == (ERROR_DUPLICATE, None)
    assert buffer.take(config) == (ACCEPTED, None)
    assert buffer.slices(0) == 4 and buffer.tile[0] == 9


def test_vector_nans():
    for text in gen_vectors.contents().values():
        for line in text.splitlines()[2:]:
            words = [int(line[k:k + 8], 16) for k in range(0, len(line), 8)]
            results = words[2:] if len(words) == 3 else words[4:]
            nans = [value for value in results if value & 0x7FFFFFFF > PLUS_INF]
            assert nans.count(NAN) == len(nans), line


def test_vectors_current():
    assert gen_vectors.stale_files() == []


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
