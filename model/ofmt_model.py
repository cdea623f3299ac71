# ============================================================================
# ofmt_model.py : bit-exact reference model of the block coder
# ============================================================================
"""Coded block format, context prediction and surface order of Tideland-OFMT.
Decoding works from raw 64-bit words, so any word gives a defined block."""

from collections import namedtuple

# ----------------------------------------------------------------------------
# Format constants
# ----------------------------------------------------------------------------

BLOCK_BITS   = 64
BLOCK_MASK   = (1 << BLOCK_BITS) - 1
SAMPLES      = 16
PLANES       = 8
MIDPOINT     = 128
NO_PLANE     = 15
FIXED_PRED   = 4

EARLY_LAST   = 1 << 0
MISSING_LAST = 1 << 1
USER_MID     = 1 << 2
OUTSIDE      = 1 << 3

ParsedBlock = namedtuple(
    "ParsedBlock",
    "nz lp magnitudes signs significant header_length length "
    "empty_flags sign_positions")


# ----------------------------------------------------------------------------
# Block coder
# ----------------------------------------------------------------------------

def block_nz(magnitudes):
    return PLANES - max(magnitudes).bit_length()


def predictor(above):
    if above is None:
        return FIXED_PRED
    nz, lp = above
    return FIXED_PRED if lp == NO_PLANE else nz


def header_bits(nz, pred):
    if nz == pred:
        return [0]
    if nz == min(pred + 1, PLANES):
        return [1, 0, 0]
    if nz == max(pred - 1, 0):
        return [1, 0, 1]
    return [1, 1] + [(nz >> i) & 1 for i in range(4)]


def _check_pred(pred):
    if not 0 <= pred <= PLANES:
        raise ValueError("predictor %r outside 0..8" % (pred,))


def encode_block_full(values, pred):
    """Return (word, nz, lp) for 16 samples against a predictor."""
    if len(values) != SAMPLES or any(not 0 <= v <= 255 for v in values):
        raise ValueError("a block is 16 samples of 0..255")
    _check_pred(pred)

    signs = [1 if v < MIDPOINT else 0 for v in values]
    magnitudes = [abs(v - MIDPOINT) for v in values]
    nz = block_nz(magnitudes)
    bits = header_bits(nz, pred)

    significant = [False] * SAMPLES
    pending = SAMPLES
    lp = NO_PLANE
    for plane in range(PLANES - 1 - nz, -1, -1):
        if len(bits) + 17 + pending > BLOCK_BITS:
            break
        new = [i for i in range(SAMPLES)
               if not significant[i] and (magnitudes[i] >> plane) & 1]
        refined = [i for i in range(SAMPLES) if significant[i]]
        bits.append(1 if new else 0)
        if new:
            bits += [(magnitudes[i] >> plane) & 1
                     for i in range(SAMPLES) if not significant[i]]
            bits += [signs[i] for i in new]
        bits += [(magnitudes[i] >> plane) & 1 for i in refined]
        for i in new:
            significant[i] = True
        pending -= len(new)
        lp = plane

    word = 0
    for position, bit in enumerate(bits):
        word |= bit << position
    return word, nz, lp


def encode_block(values, pred):
    return encode_block_full(values, pred)[0]


def reconstruct(magnitude, sign, lp):
    if lp > 0:
        magnitude += 1 << (lp - 1)
    value = MIDPOINT - magnitude if sign else MIDPOINT + magnitude
    return min(max(value, 0), 255)


def truncated_values(values, lp):
    """Samples as the decoder must rebuild them, from the encoder's side."""
    if lp == NO_PLANE:
        return [MIDPOINT] * SAMPLES
    result = []
    for v in values:
        kept = (abs(v - MIDPOINT) >> lp) << lp
        result.append(reconstruct(kept, v < MIDPOINT, lp) if kept else MIDPOINT)
    return result


def parse_block(word, pred):
    if not 0 <= word <= BLOCK_MASK:
        raise ValueError("a coded block is a 64-bit word")
    _check_pred(pred)
    position = 0

    def read():
        nonlocal position
        bit = (word >> position) & 1
        position += 1
        return bit

    # header
    if read() == 0:
        nz = pred
    elif read() == 0:
        nz = max(pred - 1, 0) if read() else min(pred + 1, PLANES)
    else:
        literal = 0
        for i in range(4):
            literal |= read() << i
        nz = min(literal, PLANES)
    header_length = position

    # planes
    magnitudes = [0] * SAMPLES
    signs = [0] * SAMPLES
    significant = [False] * SAMPLES
    sign_positions = []
    pending = SAMPLES
    lp = NO_PLANE
    empty_flags = 0
    for plane in range(PLANES - 1 - nz, -1, -1):
        if position + 17 + pending > BLOCK_BITS:
            break
        before = list(significant)
        new = []
        if read():
            new = [i for i in range(SAMPLES) if not before[i] and read()]
            if not new:
                empty_flags += 1
            for i in new:
                sign_positions.append(position)
                signs[i] = read()
        for i in range(SAMPLES):
            if before[i]:
                magnitudes[i] |= read() << plane
        for i in new:
            magnitudes[i] |= 1 << plane
            significant[i] = True
        pending -= len(new)
        lp = plane

    return ParsedBlock(nz, lp, magnitudes, signs, significant, header_length,
                       position, empty_flags, sign_positions)


def decode_block(word, pred):
    """Return (samples, nz, lp) for any 64-bit word."""
    block = parse_block(word, pred)
    samples = [reconstruct(block.magnitudes[i], block.signs[i], block.lp)
               if block.significant[i] else MIDPOINT
               for i in range(SAMPLES)]
    return samples, block.nz, block.lp


# ----------------------------------------------------------------------------
# Surface order
# ----------------------------------------------------------------------------

def surface_tiles(width_m1, height_m1):
    if not (0 <= width_m1 <= 255 and 0 <= height_m1 <= 1023):
        raise ValueError("surface size outside the WIDTH and HEIGHT fields")
    return width_m1 + 1, height_m1 + 1


def block_values(samples, tile_row, block_column):
    return [samples[4 * tile_row + y][4 * block_column + x]
            for y in range(4) for x in range(4)]


def build_surface(width_tiles, height_tiles, choose):
    """Input beats of a surface; choose(tile_row, block_column, pred) gives
    each coded word, and the context comes from decoding that word."""
    context = [None] * (4 * width_tiles)
    beats = []
    for tile_row in range(height_tiles):
        for tile in range(width_tiles):
            words = []
            for j in range(4):
                column = 4 * tile + j
                pred = FIXED_PRED if tile_row == 0 else predictor(context[column])
                word = choose(tile_row, column, pred)
                _, nz, lp = decode_block(word, pred)
                context[column] = (nz, lp)
                words.append(word)
            first = tile_row == 0 and tile == 0
            last = tile == width_tiles - 1
            beats.append((words[0] | words[1] << BLOCK_BITS, 0, int(first)))
            beats.append((words[2] | words[3] << BLOCK_BITS, int(last), 0))
    return beats


def encode_surface(samples):
    """Input beats (tdata, tlast, tuser) of a surface of H x W samples."""
    height, width = len(samples), len(samples[0])
    if width % 16 or height % 4 or any(len(line) != width for line in samples):
        raise ValueError("a surface is 16*Wt x 4*Ht samples")
    surface_tiles(width // 16 - 1, height // 4 - 1)

    def choose(tile_row, column, pred):
        return encode_block(block_values(samples, tile_row, column), pred)

    return build_surface(width // 16, height // 4, choose)


def raster_beats(samples):
    """Output beats (data, sof, eol) of a surface of H x W samples."""
    width_tiles = len(samples[0]) // 16
    beats = []
    for line_index, line in enumerate(samples):
        for tile in range(width_tiles):
            data = 0
            for x in range(16):
                data |= line[16 * tile + x] << (8 * x)
            sof = line_index == 0 and tile == 0
            eol = tile == width_tiles - 1
            beats.append((data, int(sof), int(eol)))
    return beats


def decode_surface(beats, width_m1, height_m1):
    """Output beats of one surface from exactly its 2*Wt*Ht input beats.
    Framing is by count, so tlast and tuser are not looked at."""
    width_tiles, height_tiles = surface_tiles(width_m1, height_m1)
    if len(beats) != 2 * width_tiles * height_tiles:
        raise ValueError("expected %d beats, got %d"
                         % (2 * width_tiles * height_tiles, len(beats)))
    samples = [[0] * (16 * width_tiles) for _ in range(4 * height_tiles)]
    context = [None] * (4 * width_tiles)
    for index, beat in enumerate(beats):
        tile_row, rest = divmod(index, 2 * width_tiles)
        tile, half = divmod(rest, 2)
        for lane in range(2):
            column = 4 * tile + 2 * half + lane
            word = (beat[0] >> (BLOCK_BITS * lane)) & BLOCK_MASK
            pred = FIXED_PRED if tile_row == 0 else predictor(context[column])
            values, nz, lp = decode_block(word, pred)
            context[column] = (nz, lp)
            for y in range(4):
                for x in range(4):
                    samples[4 * tile_row + y][4 * column + x] = values[4 * y + x]
    return raster_beats(samples)


# ----------------------------------------------------------------------------
# Input framing
# ----------------------------------------------------------------------------

def frame_input(beats, sizes, after_reset=True):
    """Split a stream of input beats into surfaces as the block frames them.

    sizes holds (width_m1, height_m1) for each surface in turn. Returns the
    beats of each completed surface and the ERROR bits that the stream sets.
    Beats before the first tuser beat after a reset are dropped unflagged."""
    surfaces = []
    error = 0
    current = None
    waiting = after_reset
    remaining_sizes = list(sizes)
    for beat in beats:
        _, tlast, tuser = beat
        if current is None:
            if not tuser:
                if not waiting:
                    error |= OUTSIDE
                continue
            width_tiles, height_tiles = surface_tiles(*remaining_sizes.pop(0))
            row_beats = 2 * width_tiles
            total = row_beats * height_tiles
            current = []
            waiting = False
        elif tuser:
            error |= USER_MID

        row_end = len(current) % row_beats == row_beats - 1
        if tlast and not row_end:
            error |= EARLY_LAST
        if row_end and not tlast:
            error |= MISSING_LAST

        current.append(beat)
        if len(current) == total:
            surfaces.append(current)
            current = None
    return surfaces, error
