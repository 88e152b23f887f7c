"""Reference model tests"""

import random
import struct

import pytest

import vdec
from vdec import (ERROR_AXI, ERROR_DESCRIPTOR, ERROR_HEADER, ERROR_RLAST, QNAN, Encoder, Memory, SliceHistory,
                  Vdec, encode_block, fma, fma_exact, pack_descriptor, pack_header, place_descriptor)


def word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32(sign, exponent, fraction):
    return sign << 31 | exponent << 23 | fraction


ONE = word(1.0)
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
INF = 0x7F800000
NEG_INF = 0xFF800000


def random_table(rng):
    return [(word(rng.uniform(-4.0, 4.0)), word(rng.uniform(-1000.0, 1000.0))) for _ in range(128)]


def naive_fields(beats, widths, count):
    bits = "".join(format(beat, "0256b")[::-1] for beat in beats)

    def bit(k):
        return int(bits[k]) if k < len(bits) else 0

    position = 0
    deltas = []
    for _ in range(count):
        width = widths[bit(position) + 2 * bit(position + 1)]
        deltas.append(sum(bit(position + 2 + t) << t for t in range(width)))
        position += 2 + width
    return deltas


def lanes(beat):
    return [beat.data >> (32 * lane) & 0xFFFFFFFF for lane in range(8)]


def flatten(beats):
    words = []
    for beat in beats:
        count = bin(beat.keep).count("1")
        words.extend(lanes(beat)[:count])
    return words


# FP32 multiply-add, fixed cases with expected words

FIXED_CASES = [
    # x, scale, bias, expected
    (1, ONE, 0, ONE),
    (3, word(0.5), word(-0.25), word(1.25)),
    (0, ONE, 0, 0),
    (0, ONE, 0x80000000, 0),
    (1, ONE, word(-1.0), 0),
    (-1, ONE, ONE, 0),
    (1, 0x3F800001, word(-1.0), word(2.0 ** -23)),
    # ties to even and carries into the next binade
    ((1 << 24) + 1, ONE, 0, word(2.0 ** 24)),
    ((1 << 24) + 3, ONE, 0, word(2.0 ** 24 + 4)),
    (-((1 << 24) + 3), ONE, 0, word(-(2.0 ** 24 + 4))),
    ((1 << 25) - 1, ONE, 0, word(2.0 ** 25)),
    (1, word(2.0 ** -24), ONE, ONE),
    (1, word(2.0 ** -24), 0x3F800001, 0x3F800002),
    (1, 0x33800001, ONE, 0x3F800001),
    (-1, word(2.0 ** -24), word(-1.0), word(-1.0)),
    # x at the ends of its range
    (-(1 << 31), ONE, 0, 0xCF000000),
    (-(1 << 31), word(-1.0), 0, 0x4F000000),
    ((1 << 31) - 1, ONE, 0, 0x4F000000),
    (0x80000000, ONE, 0, 0xCF000000),
    # overflow
    (2, MAX, 0, INF),
    (-2, MAX, 0, NEG_INF),
    (1, word(2.0 ** 103), MAX, INF),
    (1, 0x72FFFFFF, MAX, MAX),
    (-(1 << 31), word(2.0 ** 127), 0, NEG_INF),
    (1, MAX, 0, MAX),
    # results below 2^-126 are flushed with the sign of the exact sum
    (1, fp32(1, 1, 1), word(2.0 ** -125), 0),
    (1, fp32(0, 1, 1), word(-(2.0 ** -125)), 0x80000000),
    (1, fp32(0, 1, 0), fp32(1, 1, 1), 0x80000000),
    (1, fp32(0, 2, 1), fp32(1, 1, 0), fp32(0, 1, 2)),
    (1, MIN_NORMAL, 0, MIN_NORMAL),
    # subnormal inputs are zero
    (5, 0x00000001, word(2.0), word(2.0)),
    (5, ONE, 0x007FFFFF, word(5.0)),
    (5, 0x807FFFFF, 0x80000001, 0),
    (-7, 0x00400000, 0x80000000, 0),
    # NaN and infinity
    (1, QNAN, ONE, QNAN),
    (1, ONE, 0x7F800001, QNAN),
    (0, 0xFFFFFFFF, ONE, QNAN),
    (0, INF, ONE, QNAN),
    (0, NEG_INF, 0, QNAN),
    (1, INF, NEG_INF, QNAN),
    (-1, INF, INF, QNAN),
    (-1, INF, NEG_INF, NEG_INF),
    (3, NEG_INF, word(5.0), NEG_INF),
    (-3, NEG_INF, INF, INF),
    (0, ONE, NEG_INF, NEG_INF),
    (7, MAX, INF, INF),
    (7, 0x00000001, NEG_INF, NEG_INF),
]


@pytest.mark.parametrize("x, scale, bias, expected", FIXED_CASES)
def test_fma_fixed(x, scale, bias, expected):
    assert fma(x, scale, bias) == expected
    assert fma_exact(x, scale, bias) == expected


def random_operand(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice([0, 0x80000000, INF, NEG_INF, QNAN, 0x7F800001, 0xFF812345, 1, 0x807FFFFF])
    if kind < 0.2:
        return rng.getrandbits(32)
    exponent = rng.choice([rng.randint(1, 254), rng.randint(100, 160), rng.randint(1, 12), rng.randint(240, 254)])
    return fp32(rng.getrandbits(1), exponent, rng.getrandbits(23))


def random_x(rng):
    kind = rng.random()
    if kind < 0.1:
        return rng.choice([0, 1, -1, (1 << 31) - 1, -(1 << 31), (1 << 24) + 1, (1 << 25) - 1])
    return vdec.to_signed(rng.getrandbits(rng.randint(1, 32)))


def test_fma_random():
    rng = random.Random(7)
    count = 0
    for _ in range(12000):
        x, scale, bias = random_x(rng), random_operand(rng), random_operand(rng)
        assert fma(x, scale, bias) == fma_exact(x, scale, bias), (x, hex(scale), hex(bias))
        count += 1

    # Near-cancellation: bias close to the negated product
    for _ in range(8000):
        x = random_x(rng) or 1
        scale = fp32(rng.getrandbits(1), rng.randint(90, 160), rng.getrandbits(23))
        target = float(-x * vdec.fp32_fraction(scale))
        if abs(target) >= 2.0 ** 127:
            continue
        bias = word(target) ^ rng.getrandbits(rng.randint(0, 6))
        assert fma(x, scale, bias) == fma_exact(x, scale, bias), (x, hex(scale), hex(bias))
        count += 1
    print(f"{count} random multiply-add cases agree")


# Zigzag

def test_zigzag():
    pairs = [(0, 0), (-1, 1), (1, 2), (-2, 3), (2, 4), ((1 << 31) - 1, 0xFFFFFFFE), (-(1 << 31), 0xFFFFFFFF)]
    for d, z in pairs:
        assert vdec.zigzag_encode(d) == z
        assert vdec.zigzag_decode(z) == d & 0xFFFFFFFF
    rng = random.Random(3)
    for _ in range(2000):
        z = rng.getrandbits(32)
        assert vdec.zigzag_encode(vdec.zigzag_decode(z)) == z


# Encoder round trip through the block model

def decode_single(block, table, history=None, stream_memory=None):
    memory = Memory()
    descriptor = place_descriptor(memory, [block], 0x100, 0x400, 1)
    model = Vdec(table)
    if history is not None:
        model.history[0] = history
    beats, errors = model.run([descriptor], memory)
    return beats, errors, model


@pytest.mark.parametrize("components", range(1, 9))
def test_round_trip_values(components):
    rng = random.Random(components)
    table = random_table(rng)
    cases = 0
    for predictor in range(3):
        for seed in range(2):
            for _ in range(4):
                history = SliceHistory()
                stream = rng.randrange(16)
                for entry in range(128):
                    history.valid[entry] = rng.random() < 0.5
                    history.p1[entry] = rng.getrandbits(32)
                    history.p2[entry] = rng.getrandbits(32)
                start = history.copy()
                count = rng.randint(1, 256)
                first = rng.randrange(components)
                values = [rng.getrandbits(rng.choice([1, 7, 15, 31, 32])) for _ in range(count)]
                block = encode_block(stream, components, first, predictor, seed, values=values,
                                     history=history)
                assert block.values == values
                beats, errors, model = decode_single(block, table, start)
                assert errors == 0
                assert model.trace[0].values == values
                assert model.history[0] == history
                expected = [fma(v, *table[stream * 8 + (first + i) % components]) for i, v in enumerate(values)]
                assert flatten(beats) == expected
                cases += 1
    print(f"C={components}: {cases} blocks round trip")


@pytest.mark.parametrize("width", range(33))
def test_round_trip_widths(width):
    rng = random.Random(100 + width)
    for q in range(4):
        widths = [rng.randint(0, 32) for _ in range(4)]
        widths[q] = width
        deltas = [vdec.zigzag_decode(rng.getrandbits(width)) for _ in range(rng.randint(1, 256))]
        block = encode_block(rng.randrange(16), 3, 1, 1, 0, widths=tuple(widths), deltas=deltas, force_class=q)
        assert block.bits == len(deltas) * (2 + width)
        assert block.length == (block.bits + 255) // 256
        raw = naive_fields(block.body, widths, len(deltas))
        assert raw == [vdec.zigzag_encode(d) for d in deltas]
        assert vdec.extract_fields(vdec.join_beats(block.body), widths, len(deltas))[0] == raw


def test_class_choice():
    block = encode_block(0, 1, 0, 0, 0, widths=(0, 4, 9, 32), deltas=[0, 1, -8, 8, 255, -256, 256, 1 << 30])
    classes = []
    window = vdec.join_beats(block.body)
    for _ in range(8):
        q = window & 3
        classes.append(q)
        window >>= 2 + (0, 4, 9, 32)[q]
    assert classes == [0, 1, 1, 2, 2, 2, 3, 3]
    with pytest.raises(ValueError):
        encode_block(0, 1, 0, 0, 0, widths=(0, 4, 8, 16), deltas=[1 << 20])
    with pytest.raises(ValueError):
        encode_block(0, 1, 0, 0, 0, widths=(0, 4, 8, 32), deltas=[1 << 20], force_class=2)


def test_short_bodies():
    rng = random.Random(11)
    table = random_table(rng)
    shortened = 0
    for _ in range(200):
        components = rng.randint(1, 8)
        predictor = rng.randrange(3)
        count = rng.randint(1, 256)
        live = rng.randint(0, count)
        deltas = [rng.getrandbits(32) for _ in range(live)] + [0] * (count - live)
        block = encode_block(2, components, 0, predictor, 0, widths=(0, 8, 16, 32), deltas=deltas, trim=True)
        full = encode_block(2, components, 0, predictor, 0, widths=(0, 8, 16, 32), deltas=deltas)
        assert block.values == full.values
        assert block.length <= full.length
        shortened += block.length < full.length
        beats, errors, model = decode_single(block, table)
        assert errors == 0
        assert model.trace[0].values == full.values
        assert len(beats) == (count + 7) // 8
    assert shortened > 50
    print(f"{shortened} of 200 bodies end before their fields")


def test_truncated_body():
    rng = random.Random(12)
    deltas = [rng.getrandbits(32) for _ in range(40)]
    widths = (4, 8, 16, 32)
    block = encode_block(5, 2, 1, 0, 0, widths=widths, deltas=deltas, force_class=3, length=2)
    assert block.truncated
    expected = [vdec.zigzag_decode(z) for z in naive_fields(block.body, widths, 40)]
    assert block.values == expected
    assert expected[15:] == [0] * 25
    table = [(ONE, 0)] * 128
    beats, errors, model = decode_single(block, table)
    assert model.trace[0].values == expected
    assert flatten(beats) == [fma(v, ONE, 0) for v in expected]


# Output beats

def test_attribute_beats():
    table = [(ONE, word(float(entry))) for entry in range(128)]
    for count in range(1, 33):
        block = encode_block(9, 5, 2, 0, 0, deltas=[0] * count)
        beats, _, _ = decode_single(block, table)
        assert len(beats) == (count + 7) // 8
        for row, beat in enumerate(beats):
            kept = min(8, count - 8 * row)
            assert beat.keep == (1 << kept) - 1
            assert beat.last == (row == len(beats) - 1)
            assert beat.stream == 9
            assert beat.data >> (32 * kept) == 0
            for lane in range(kept):
                component = (2 + 8 * row + lane) % 5
                assert lanes(beat)[lane] == word(float(9 * 8 + component))


# Corrections and errors

def run_header(header, table=None, body=(), memory=None):
    memory = memory if memory is not None else Memory()
    memory[0x200] = header
    memory.write(0x300, body)
    model = Vdec(table or [(ONE, 0)] * 128)
    beats, errors = model.run([pack_descriptor(0x200, 0x300, 1, 1)], memory)
    return model.trace[0], beats, errors


def test_header_corrections():
    good = pack_header(1, 3, 2, 10, 1, 0, (0, 8, 16, 32), 0)
    record, beats, errors = run_header(good)
    assert errors == 0
    assert (record.header.components, record.header.first, record.header.predictor) == (3, 2, 1)

    cases = [
        (dict(components=0), dict(components=1)),
        (dict(components=9), dict(components=8)),
        (dict(components=15), dict(components=8)),
        (dict(components=4, first=4), dict(components=4, first=0)),
        (dict(components=1, first=7), dict(components=1, first=0)),
        (dict(components=0, first=1), dict(components=1, first=0)),
        (dict(components=12, first=7), dict(components=8, first=7)),
        (dict(predictor=3), dict(predictor=2)),
        (dict(widths=(33, 8, 63, 32)), dict(widths=(32, 8, 32, 32))),
        (dict(length=35), dict(length=34)),
        (dict(length=63), dict(length=34)),
    ]
    base = dict(stream=4, components=3, first=1, fields=17, predictor=1, seed=0, widths=(0, 8, 16, 32), length=2)
    for raw, corrected in cases:
        record, beats, errors = run_header(pack_header(**{**base, **raw}))
        assert errors == ERROR_HEADER, raw
        for name, value in corrected.items():
            assert getattr(record.header, name) == value, raw
        assert len(record.values) == 17
        assert len(beats) == 3


def test_malformed_encoding():
    rng = random.Random(21)
    table = random_table(rng)
    values = [rng.getrandbits(32) for _ in range(64)]
    cases = [dict(components=11, first=2), dict(components=0, first=0), dict(components=5, first=6),
             dict(components=4, first=1, predictor=3), dict(components=6, first=5, widths=(40, 8, 16, 63))]
    for raw in cases:
        spec = dict(stream=3, predictor=2, seed=0, widths=(0, 8, 16, 32))
        spec.update(raw)
        block = encode_block(values=values, **spec)
        beats, errors, model = decode_single(block, table)
        assert errors == ERROR_HEADER
        assert model.trace[0].values == values


def test_length_clamp_skips_beats():
    memory = Memory()
    memory.mark_error(0x300 + 34)
    record, beats, errors = run_header(pack_header(0, 1, 0, 1, 0, 0, (0, 0, 0, 0), 40), memory=memory)
    assert errors == ERROR_HEADER
    memory = Memory()
    memory.mark_error(0x300 + 33)
    record, beats, errors = run_header(pack_header(0, 1, 0, 1, 0, 0, (0, 0, 0, 0), 40), memory=memory)
    assert errors == ERROR_HEADER | ERROR_AXI


def test_axi_errors():
    table = [(ONE, word(entry + 0.5)) for entry in range(128)]

    # Header beat with an error response decodes as an all-zero header
    memory = Memory()
    memory[0x200] = pack_header(6, 2, 0, 16, 0, 0, (32, 32, 32, 32), 4)
    memory.mark_error(0x200)
    model = Vdec(table)
    beats, errors = model.run([pack_descriptor(0x200, 0x300, 1, 1)], memory)
    assert errors == ERROR_AXI | ERROR_HEADER
    assert beats == [vdec.Beat(word(0.5), 1, True, 0)]

    # Body beat with an error response reads as zeros
    block = encode_block(6, 1, 0, 0, 0, widths=(32, 32, 32, 32), deltas=list(range(1, 25)))
    assert block.length == 4
    memory = Memory()
    place_descriptor(memory, [block], 0x200, 0x300, 1)
    memory.mark_error(0x301)
    model = Vdec(table)
    beats, errors = model.run([pack_descriptor(0x200, 0x300, 1, 1)], memory)
    assert errors == ERROR_AXI
    expected = [vdec.zigzag_decode(z) for z in naive_fields([block.body[0], 0] + block.body[2:], (32,) * 4, 24)]
    assert model.trace[0].values == expected

    # Beat inside the length but past the fields is still fetched
    block = encode_block(6, 1, 0, 0, 0, deltas=[1, 2, 3], length=3)
    memory = Memory()
    place_descriptor(memory, [block], 0x200, 0x300, 1)
    memory.mark_error(0x302)
    beats, errors = Vdec(table).run([pack_descriptor(0x200, 0x300, 1, 1)], memory)
    assert errors == ERROR_AXI
    assert flatten(beats) == [fma(v, ONE, word(48.5)) for v in (1, 2, 3)]


def test_descriptor_corrections():
    rng = random.Random(31)
    table = random_table(rng)
    encoder = Encoder(n_slice=6)
    specs = [dict(stream=1, components=1, first=0, predictor=1, seed=1, deltas=[1]) for _ in range(10)]
    cases = [
        (dict(lanes=4, start=3), False, 4, 3),
        (dict(lanes=0, start=0), True, 1, 0),
        (dict(lanes=0, start=2), True, 1, 0),
        (dict(lanes=7, start=1), True, 6, 1),
        (dict(lanes=15, start=6), True, 6, 0),
        (dict(lanes=3, start=3), True, 3, 0),
        (dict(lanes=6, start=5), False, 6, 5),
    ]
    for raw, flagged, lanes_used, start_used in cases:
        encoder.reset()
        blocks = encoder.encode(specs, **raw)
        memory = Memory()
        descriptor = place_descriptor(memory, blocks, 0x40, 0x80, **raw)
        model = Vdec(table, n_slice=6)
        beats, errors = model.run([descriptor], memory)
        assert errors == (ERROR_DESCRIPTOR if flagged else 0), raw
        assert [r.slice for r in model.trace] == [(start_used + j) % lanes_used for j in range(10)], raw
        assert [r.values[0] for r in model.trace] == [j // lanes_used + 1 for j in range(10)], raw

    # Zero block count drops the descriptor
    memory = Memory()
    dropped = place_descriptor(memory, encoder.encode(specs[:1], 1), 0x40, 0x80, 1, block_count=0)
    model = Vdec(table)
    beats, errors = model.run([dropped], memory)
    assert beats == []
    assert errors == ERROR_DESCRIPTOR
    assert model.trace == []


# Dealing and saved history

def test_dealing_and_saved_seed():
    table = [(ONE, 0)] * 128
    for n_slice in (8, 6):
        for lanes in range(1, n_slice + 1):
            for start in range(lanes):
                specs = [dict(stream=7, components=2, first=j % 2, predictor=1, seed=int(j >= lanes), deltas=[1, 5])
                         for j in range(3 * lanes + 1)]
                encoder = Encoder(n_slice)
                blocks = encoder.encode(specs, lanes, start)
                memory = Memory()
                descriptor = place_descriptor(memory, blocks, 0x7F0 + lanes, 0x9000, lanes, start)
                model = Vdec(table, n_slice)
                beats, errors = model.run([descriptor], memory)
                assert errors == 0
                assert [r.slice for r in model.trace] == [(start + j) % lanes for j in range(len(specs))]
                for j, record in enumerate(model.trace):
                    # Add 1 to the block's first component and 5 to the other on each visit to the slice
                    totals = {0: 0, 1: 0}
                    for earlier in range(j % lanes, j + 1, lanes):
                        totals[earlier % 2] += 1
                        totals[(earlier + 1) % 2] += 5
                    assert record.values == [totals[j % 2], totals[(j + 1) % 2]], (lanes, start, j)
                    assert blocks[j].values == record.values


def test_split_descriptor_keeps_history():
    table = [(ONE, 0)] * 128
    encoder = Encoder()
    spec = dict(stream=2, components=1, first=0, predictor=1, seed=1, deltas=[3])
    first_blocks = encoder.encode([spec] * 5, 3, 1)
    second_blocks = encoder.encode([spec] * 4, 3, (1 + 5) % 3)
    memory = Memory()
    descriptors = [place_descriptor(memory, first_blocks, 0x10, 0x1000, 3, 1),
                   place_descriptor(memory, second_blocks, 0x20, 0x2000, 3, 0)]
    model = Vdec(table)
    beats, errors = model.run(descriptors, memory)
    assert errors == 0
    assert [r.values[0] for r in model.trace] == [3 * (j // 3 + 1) for j in range(9)]


def test_zero_seed_clears_whole_stream():
    table = [(ONE, 0)] * 128
    memory = Memory()
    older = encode_block(4, 4, 0, 0, 1, values=[100, 200, 300, 400])
    short = encode_block(4, 4, 0, 1, 0, deltas=[7, 9])
    saved = encode_block(4, 4, 2, 1, 1, deltas=[0, 0, 0, 0])
    other = encode_block(5, 4, 2, 1, 1, deltas=[0, 0])
    blocks = [older, other, short, saved]
    descriptor = place_descriptor(memory, blocks, 0x10, 0x1000, 1)
    model = Vdec(table)
    beats, errors = model.run([descriptor], memory)
    assert errors == 0
    assert model.trace[2].values == [7, 9]
    assert model.trace[3].values == [0, 0, 7, 9]

    # The encoder mirrors the same rule
    encoder = Encoder()
    specs = [dict(stream=4, components=4, first=0, predictor=0, seed=1, values=[100, 200, 300, 400]),
             dict(stream=4, components=4, first=0, predictor=1, seed=0, values=[7, 9]),
             dict(stream=4, components=4, first=2, predictor=1, seed=1, values=[11, 12, 13, 14])]
    blocks = encoder.encode(specs, 1)
    assert vdec.zigzag_decode(naive_fields(blocks[2].body, blocks[2].widths, 4)[0]) == 11


def test_reset_and_phases():
    table = [(ONE, 0)] * 128
    spec = dict(stream=0, components=1, first=0, predictor=1, seed=1, deltas=[2])
    memory = Memory()
    descriptor = place_descriptor(memory, [encode_block(**spec)], 0x10, 0x1000, 1)
    model = Vdec(table)
    model.run([descriptor], memory)
    model.run([descriptor], memory)
    assert model.trace[0].values == [4]
    assert model.blocks_completed == 2
    model.reset()
    assert model.blocks_completed == 0
    model.run([descriptor], memory)
    assert model.trace[0].values == [2]

    # Error bits are sticky across calls and cleared by reset
    model.run([pack_descriptor(0x10, 0x1000, 1, 0)], memory)
    model.run([descriptor], memory)
    assert model.error == ERROR_DESCRIPTOR
    model.reset()
    assert model.error == 0


def test_error_mask():
    table = [(ONE, 0)] * 128
    memory = Memory()
    bad_descriptor = pack_descriptor(0x10, 0x1000, 0, 1)
    model = Vdec(table)
    assert model.error_mask == 0xF
    assert model.status_error == 0

    # Bits 31 to 4 are not stored
    model.write_error_mask(0xFFFF_FFF5)
    assert model.error_mask == 0x5
    model.write_error_mask(0x1234_5670)
    assert model.error_mask == 0

    # A masked source still sets its ERROR bit
    beats, errors = model.run([bad_descriptor], memory)
    assert beats == [] and errors == ERROR_DESCRIPTOR
    assert model.error == ERROR_DESCRIPTOR
    assert model.status_error == 0

    # Each mask bit enables its own ERROR bit and no other
    for error in (ERROR_DESCRIPTOR, ERROR_HEADER, ERROR_AXI, ERROR_RLAST):
        model.clear_error(0xF)
        model.error |= error
        for mask in range(16):
            model.write_error_mask(mask)
            assert model.status_error == int(mask & error != 0), (error, mask)

    # A write-1-clear of a masked bit leaves status_error to the other bits
    model.error = 0xF
    model.write_error_mask(ERROR_AXI | ERROR_HEADER)
    model.clear_error(ERROR_DESCRIPTOR | ERROR_RLAST)
    assert model.error == ERROR_AXI | ERROR_HEADER
    assert model.status_error == 1
    model.write_error_mask(ERROR_DESCRIPTOR)
    assert model.status_error == 0

    # Core reset enables every bit again
    model.reset()
    assert (model.error, model.error_mask, model.status_error) == (0, 0xF, 0)
    model.run([bad_descriptor], memory)
    assert model.status_error == 1


def test_table_entries_and_boundaries():
    rng = random.Random(41)
    table = random_table(rng)
    encoder = Encoder()
    specs = []
    for j in range(20):
        components = rng.randint(1, 8)
        specs.append(dict(stream=rng.randrange(16), components=components, first=rng.randrange(components),
                          predictor=rng.randrange(3), seed=rng.randrange(2),
                          values=[rng.getrandbits(32) for _ in range(rng.randint(1, 256))]))
    blocks = encoder.encode(specs, 5, 2)
    memory = Memory()

    # Header table and bodies straddle 4 KB boundaries and the top of the address space
    descriptor = place_descriptor(memory, blocks, 0x4000_0F40 >> 5, (1 << 27) - 40, 5, 2)
    model = Vdec(table)
    beats, errors = model.run([descriptor], memory)
    assert errors == 0
    words = flatten(beats)
    expected = []
    for spec in specs:
        base = spec["stream"] * 8
        for i, value in enumerate(spec["values"]):
            expected.append(fma(value, *table[base + (spec["first"] + i) % spec["components"]]))
    assert words == expected
