#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-test of the reference model
# ============================================================================
"""Hand-worked vectors, random round trips and framing checks of ofmt_model.
Run as python3 model/test_model.py; exits non-zero on any failure."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ofmt_model as model

# ----------------------------------------------------------------------------
# Hand-worked vectors
# ----------------------------------------------------------------------------

FLAT = [128] * 16

ENCODE_VECTORS = [
    (FLAT,                                       4, 0x23,          8, 15),
    (FLAT,                                       7, 0x1,           8, 15),
    (FLAT,                                       8, 0x0,           8, 15),
    ([255] + [128] * 15,                         4, 0x2AA0000C7,   1, 1),
    ([255] + [128] * 15,                         1, 0x55500006,    1, 0),
    ([0] + [128] * 15,                           0, 0x40006,       0, 0),
    ([168, 128, 128, 128, 128, 119] + [128] * 10, 4, 0xC00840000CB, 2, 3),
]

DECODE_VECTORS = [
    (0x0,                5, 5, 0,  FLAT),
    (0x1,                5, 6, 0,  FLAT),
    (0x5,                5, 4, 0,  FLAT),
    (0x5,                0, 0, 0,  FLAT),
    (0x1,                8, 8, 15, FLAT),
    (0x3F,               2, 8, 15, FLAT),
    (0x27,               6, 8, 15, FLAT),
    (0xB,                7, 2, 0,  FLAT),
    (0x2,                7, 7, 0,  FLAT),
    (0x6,                0, 0, 0,  [255] + [128] * 15),
    (0x40006,            0, 0, 0,  [0] + [128] * 15),
    (0x22,               4, 4, 0,  [128, 128, 128, 136] + [128] * 12),
    (0xFFFFFFFFFFFFFFFF, 3, 8, 15, FLAT),
    (0xFFFFFFFFFFFFFFC3, 1, 0, 6,  [0] * 16),
    (0xC00840000CB,      4, 2, 3,  [172, 128, 128, 128, 128, 116] + [128] * 10),
    (0x2AA0000C7,        4, 1, 1,  [255] + [128] * 15),
]

FLIP_VECTORS = [
    (0x40006, 0, 18, [255] + [128] * 15),
    (0x23,    4, 0,  [128, 128, 128, 136] + [128] * 12),
]

ROW0_ZERO = 0x7FFFFFFFC3
ROW1_ZERO = 0x3FFFFFFFE
PAIR_FLAT = 0x23 | 0x23 << 64

SURFACE_VECTORS = [
    (128, 4, [(PAIR_FLAT, 0, 1), (PAIR_FLAT, 1, 0)]),
    (128, 8, [(PAIR_FLAT, 0, 1), (PAIR_FLAT, 1, 0),
              (PAIR_FLAT, 0, 0), (PAIR_FLAT, 1, 0)]),
    (0,   8, [(ROW0_ZERO | ROW0_ZERO << 64, 0, 1),
              (ROW0_ZERO | ROW0_ZERO << 64, 1, 0),
              (ROW1_ZERO | ROW1_ZERO << 64, 0, 0),
              (ROW1_ZERO | ROW1_ZERO << 64, 1, 0)]),
]

# ----------------------------------------------------------------------------
# Result bookkeeping
# ----------------------------------------------------------------------------

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL %s %s" % (name, detail))


def raises(function, *arguments):
    try:
        function(*arguments)
    except ValueError:
        return True
    return False


# ----------------------------------------------------------------------------
# Content for random runs
# ----------------------------------------------------------------------------

def block_with_nz(rng, nz):
    length = 8 - nz
    if length == 0:
        return list(FLAT)
    values = []
    for _ in range(16):
        magnitude = rng.randrange(1 << length) if length < 8 else rng.randrange(128)
        values.append(128 - magnitude if rng.random() < 0.5 else 128 + min(magnitude, 127))
    top = rng.randrange(16)
    if length == 8:
        values[top] = 0
    else:
        magnitude = rng.randrange(1 << (length - 1), 1 << length)
        values[top] = 128 - magnitude if rng.random() < 0.5 else 128 + magnitude
    return values


def random_block(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return [rng.randrange(256) for _ in range(16)]
    if kind == 1:
        return block_with_nz(rng, rng.randrange(9))
    if kind == 2:
        base = rng.randrange(256)
        return [min(max(base + rng.randrange(-6, 7), 0), 255) for _ in range(16)]
    values = list(FLAT)
    for _ in range(rng.randrange(1, 4)):
        values[rng.randrange(16)] = rng.choice([0, 1, 127, 129, 254, 255])
    return values


def random_surface(rng, width, height):
    return [[random_block(rng)[x % 16] for x in range(width)] for _ in range(height)]


def expected_surface(samples):
    """Truncated samples of every block, with predictors worked out here."""
    height_tiles, block_columns = len(samples) // 4, len(samples[0]) // 4
    result = [list(line) for line in samples]
    above = [None] * block_columns
    for tile_row in range(height_tiles):
        for column in range(block_columns):
            values = model.block_values(samples, tile_row, column)
            if tile_row == 0 or above[column][1] == 15:
                pred = 4
            else:
                pred = above[column][0]
            _, nz, lp = model.encode_block_full(values, pred)
            above[column] = (nz, lp)
            rebuilt = model.truncated_values(values, lp)
            for y in range(4):
                for x in range(4):
                    result[4 * tile_row + y][4 * column + x] = rebuilt[4 * y + x]
    return result


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_hand_vectors():
    for values, pred, word, nz, lp in ENCODE_VECTORS:
        got = model.encode_block_full(values, pred)
        check("encode %#x" % word, got == (word, nz, lp), "got (%#x, %d, %d)" % got)

    for word, pred, nz, lp, samples in DECODE_VECTORS:
        got = model.decode_block(word, pred)
        check("decode %#x pred %d" % (word, pred), got == (samples, nz, lp), str(got))

    for word, pred, bit, samples in FLIP_VECTORS:
        clean = model.decode_block(word, pred)[0]
        flipped = model.decode_block(word ^ (1 << bit), pred)[0]
        check("flip bit %d of %#x" % (bit, word),
              flipped == samples and flipped != clean, str(flipped))

    for value, height, beats in SURFACE_VECTORS:
        samples = [[value] * 16 for _ in range(height)]
        check("surface of %d, %d lines" % (value, height),
              model.encode_surface(samples) == beats)
        output = model.decode_surface(beats, 0, height // 4 - 1)
        expected = [(int.from_bytes(bytes([value] * 16), "little"), int(line == 0), 1)
                    for line in range(height)]
        check("surface of %d, %d lines decoded" % (value, height), output == expected)


def check_block_round_trips(rng, count):
    bound_misses = truncation_misses = header_misses = lossless_misses = 0
    lossless = 0
    for _ in range(count):
        values = random_block(rng)
        pred = rng.randrange(9)
        word, nz, lp = model.encode_block_full(values, pred)
        samples, decoded_nz, decoded_lp = model.decode_block(word, pred)
        block = model.parse_block(word, pred)

        if (decoded_nz, decoded_lp) != (nz, lp) or block.header_length != len(model.header_bits(nz, pred)):
            header_misses += 1
        if word >> block.length:
            header_misses += 1
        if samples != model.truncated_values(values, lp):
            truncation_misses += 1

        for i in range(16):
            error = abs(samples[i] - values[i])
            if lp in (0, 15):
                limit = 0
            elif block.significant[i]:
                limit = 1 << (lp - 1)
            else:
                limit = (1 << lp) - 1
            if error > limit:
                bound_misses += 1

        if lp in (0, 15):
            lossless += 1
            if model.encode_block(samples, pred) != word:
                lossless_misses += 1

    check("nz, lp and header length of %d blocks" % count, header_misses == 0, str(header_misses))
    check("truncation of %d blocks" % count, truncation_misses == 0, str(truncation_misses))
    check("error bound of %d blocks" % count, bound_misses == 0, str(bound_misses))
    check("encode(decode) of %d lossless blocks" % lossless,
          lossless > count // 10 and lossless_misses == 0, str(lossless_misses))


def check_random_words(rng, count):
    range_misses = padding_misses = canonical_misses = 0
    canonical = 0
    for _ in range(count):
        word = rng.getrandbits(64)
        pred = rng.randrange(9)
        samples, nz, lp = model.decode_block(word, pred)
        block = model.parse_block(word, pred)
        if not (all(0 <= s <= 255 for s in samples) and 0 <= nz <= 8
                and (lp == 15) == (nz == 8) and (lp == 15 or 0 <= lp <= 7 - nz)
                and block.length <= 64):
            range_misses += 1

        if block.length < 64:
            bit = rng.randrange(block.length, 64)
            if model.decode_block(word ^ (1 << bit), pred) != (samples, nz, lp):
                padding_misses += 1

        # Words with the encoder's header, a set top plane, no empty flag and
        # zero padding must come back unchanged from the truncated magnitudes.
        word &= (1 << block.length) - 1
        header = model.header_bits(nz, pred)
        header_word = sum(bit << i for i, bit in enumerate(header))
        values = [128 - m if s else 128 + m
                  for m, s in zip(block.magnitudes, block.signs)]
        if (len(header) == block.header_length
                and word & ((1 << len(header)) - 1) == header_word
                and block.empty_flags == 0
                and model.block_nz(block.magnitudes) == nz
                and all(0 <= v <= 255 for v in values)):
            canonical += 1
            if model.encode_block(values, pred) != word:
                canonical_misses += 1

    check("decoded range of %d random words" % count, range_misses == 0, str(range_misses))
    check("padding bits of %d random words" % count, padding_misses == 0, str(padding_misses))
    check("re-encode of %d canonical words" % canonical,
          canonical > count // 20 and canonical_misses == 0, str(canonical_misses))


def check_sign_flips(rng, count):
    misses = flips = 0
    for _ in range(count):
        values = random_block(rng)
        pred = rng.randrange(9)
        word = model.encode_block(values, pred)
        clean = model.decode_block(word, pred)
        for position in model.parse_block(word, pred).sign_positions:
            flips += 1
            if model.decode_block(word ^ (1 << position), pred) == clean:
                misses += 1
    check("%d sign bit flips change the decode" % flips, flips > 0 and misses == 0, str(misses))


def check_surfaces(rng):
    for width, height in [(16, 4), (16, 32), (48, 24), (256, 8), (4096, 4)]:
        samples = random_surface(rng, width, height)
        beats = model.encode_surface(samples)
        tiles = width // 16
        flags = [(beat[1], beat[2]) for beat in beats]
        expected_flags = [(int(i % (2 * tiles) == 2 * tiles - 1), int(i == 0))
                          for i in range(len(beats))]
        check("beat flags %dx%d" % (width, height), flags == expected_flags)
        output = model.decode_surface(beats, tiles - 1, height // 4 - 1)
        check("surface round trip %dx%d" % (width, height),
              output == model.raster_beats(expected_surface(samples)))
        check("raster flags %dx%d" % (width, height),
              [(beat[1], beat[2]) for beat in output]
              == [(int(i == 0), int(i % tiles == tiles - 1)) for i in range(len(output))])

    # raw words, decoded block by block with predictors worked out here
    tiles, rows = 3, 4
    beats = [(rng.getrandbits(128), 0, 0) for _ in range(2 * tiles * rows)]
    words = [[(beats[(r * tiles + c // 4) * 2 + (c % 4) // 2][0] >> (64 * (c % 2))) & model.BLOCK_MASK
              for c in range(4 * tiles)] for r in range(rows)]
    samples = [[0] * (16 * tiles) for _ in range(4 * rows)]
    for column in range(4 * tiles):
        pred = 4
        for row in range(rows):
            values, nz, lp = model.decode_block(words[row][column], pred)
            pred = 4 if lp == 15 else nz
            for i in range(16):
                samples[4 * row + i // 4][4 * column + i % 4] = values[i]
    check("raw word surface", model.decode_surface(beats, tiles - 1, rows - 1)
          == model.raster_beats(samples))


def check_framing(rng):
    samples = random_surface(rng, 32, 12)
    beats = model.encode_surface(samples)
    size = [(1, 2)]

    surfaces, error = model.frame_input(beats, size)
    check("clean framing", surfaces == [beats] and error == 0, hex(error))

    stray = [(rng.getrandbits(128), 0, 0)] * 2
    surfaces, error = model.frame_input(stray + beats, size)
    check("drop after reset unflagged", surfaces == [beats] and error == 0, hex(error))
    surfaces, error = model.frame_input(stray + beats, size, after_reset=False)
    check("drop outside a surface", surfaces == [beats] and error == model.OUTSIDE, hex(error))
    surfaces, error = model.frame_input(beats + stray, size)
    check("drop after a surface", surfaces == [beats] and error == model.OUTSIDE, hex(error))

    faults = [
        (2, (0, 1, 0), model.EARLY_LAST),
        (3, (0, 0, 0), model.MISSING_LAST),
        (5, (0, 0, 1), model.USER_MID),
    ]
    for index, (_, tlast, tuser), bit in faults:
        faulty = list(beats)
        faulty[index] = (beats[index][0], tlast, tuser)
        surfaces, error = model.frame_input(faulty, size)
        decoded = model.decode_surface(surfaces[0], 1, 2) if surfaces else None
        check("fault bit %d" % bit,
              error == bit and decoded == model.decode_surface(beats, 1, 2), hex(error))


def check_bad_input():
    check("sample 256 refused", raises(model.encode_block, [256] + [128] * 15, 4))
    check("short block refused", raises(model.encode_block, [128] * 15, 4))
    check("65-bit word refused", raises(model.decode_block, 1 << 64, 4))
    check("predictor 9 refused", raises(model.decode_block, 0, 9))
    check("short surface refused", raises(model.decode_surface, [(0, 0, 1)], 0, 0))
    check("257 tiles refused", raises(model.encode_surface, [[128] * 4112] * 4))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    rng = random.Random(20250101)
    check_hand_vectors()
    check_block_round_trips(rng, 20000)
    check_random_words(rng, 20000)
    check_sign_flips(rng, 2000)
    check_surfaces(rng)
    check_framing(rng)
    check_bad_input()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
