# ============================================================
# pyramid.py
# Bit-exact model of the pyramid builder
# ============================================================

KERNEL = (1, 4, 6, 4, 1)
FRAME_ROW = 1
PYRAMID_ROW = 3
BEAT_BYTES = 16
ROUNDING = 128
SHIFT = 8


# ------------------------------------------------------------
# Filters
# ------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def horizontal(row):
    """Unnormalized 1-4-6-4-1 sums at the even positions, edges replicated."""
    width = len(row)
    sums = []
    for index in range(0, width, 2):
        total = 0
        for tap, weight in enumerate(KERNEL):
            total += weight * int(row[clamp(index + tap - 2, 0, width - 1)])
        sums.append(total)
    return sums


def vertical(filtered, row):
    """Output row `row` of the next level from its horizontal sums, edges replicated."""
    height = len(filtered)
    width = len(filtered[0])
    pixels = []
    for column in range(width):
        total = 0
        for tap, weight in enumerate(KERNEL):
            total += weight * filtered[clamp(2 * row + tap - 2, 0, height - 1)][column]
        pixels.append((total + ROUNDING) >> SHIFT)
    return pixels


def reduce(rows):
    """Next pyramid level of a list of rows: height >> 1 rows of width >> 1 pixels."""
    filtered = [horizontal(row) for row in rows]
    return [vertical(filtered, row) for row in range(len(rows) >> 1)]


def build(rows):
    """Levels 1 and 2 of a level-0 frame given as a list of rows."""
    level1 = reduce(rows)
    level2 = reduce(level1)
    return {1: level1, 2: level2}


# ------------------------------------------------------------
# Emission order
# ------------------------------------------------------------

def order(height):
    """(level, row) of every output packet in the order the builder sends them.

    Level-1 row k leaves while level-0 row 2k+2 is filtered, and level-2 row k
    leaves right after level-1 row 2k+2. Rows whose lower taps lie beyond the
    frame leave after the last row has been filtered.
    """
    height1 = height >> 1
    height2 = height1 >> 1
    sequence = []

    def level1_row(row):
        sequence.append((1, row))
        if row >= 2 and row % 2 == 0 and row // 2 - 1 < height2:
            sequence.append((2, row // 2 - 1))

    for row in range(height):
        if row >= 2 and row % 2 == 0 and row // 2 - 1 < height1:
            level1_row(row // 2 - 1)
    if height % 2 == 0 and height1 > 0:
        level1_row(height1 - 1)
    if height1 % 2 == 0 and height2 > 0:
        sequence.append((2, height2 - 1))
    return sequence


# ------------------------------------------------------------
# Packets
# ------------------------------------------------------------

def header(level, row):
    return PYRAMID_ROW | (level << 4) | (row << 16)


def pack(pixels):
    beats = []
    for start in range(0, len(pixels), BEAT_BYTES):
        word = 0
        for index, value in enumerate(pixels[start:start + BEAT_BYTES]):
            word |= (int(value) & 0xFF) << (8 * index)
        beats.append(word)
    return beats


def frame_row_packet(row, pixels):
    return [FRAME_ROW | (row << 16)] + pack(pixels)


def packets(rows):
    """Type 3 packets of a level-0 frame, in the builder's order."""
    levels = build(rows)
    return [[header(level, row)] + pack(levels[level][row]) for level, row in order(len(rows))]
