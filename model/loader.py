# ============================================================
# loader.py
# Bit-exact model of the tile loader
# ============================================================

TILE_SIDE = 22
WINDOW_SIDE = 30
COARSE_SIDE = 12
MARGIN = 4
PAIRS = TILE_SIDE // 2
WORDS = TILE_SIDE * PAIRS

CURRENT_BEATS = 31
WINDOW_BEATS = 57
COARSE_BEATS = 36

CURRENT_BASE = 0
WINDOW_BASE = TILE_SIDE * TILE_SIDE
COARSE_BASE = WINDOW_BASE + WINDOW_SIDE * WINDOW_SIDE
STAGED_BYTES = COARSE_BASE + 4 * COARSE_SIDE * COARSE_SIDE

POSITION_MAX = 256 * (WINDOW_SIDE - 1) - 1


# ------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# ------------------------------------------------------------
# Packet
# ------------------------------------------------------------

class Tile:
    """Header fields and sections of one input tile packet."""

    def __init__(self, beats):
        header = beats[0]
        self.level = field(header, 5, 4)
        self.coarse_present = field(header, 6, 6)
        self.tag = field(header, 31, 16)
        self.dx = signed(field(header, 39, 32), 8)
        self.dy = signed(field(header, 47, 40), 8)
        body = beats[1:]
        current = self.section_bytes(body[:CURRENT_BEATS], TILE_SIDE * TILE_SIDE)
        window = self.section_bytes(body[CURRENT_BEATS:CURRENT_BEATS + WINDOW_BEATS],
                                    WINDOW_SIDE * WINDOW_SIDE)
        self.current = [current[TILE_SIDE * y:TILE_SIDE * (y + 1)] for y in range(TILE_SIDE)]
        self.window = [window[WINDOW_SIDE * j:WINDOW_SIDE * (j + 1)] for j in range(WINDOW_SIDE)]
        self.coarse = None
        if self.coarse_present:
            vectors = body[CURRENT_BEATS + WINDOW_BEATS:CURRENT_BEATS + WINDOW_BEATS + COARSE_BEATS]
            self.coarse = [[None] * COARSE_SIDE for _ in range(COARSE_SIDE)]
            for k in range(COARSE_SIDE * COARSE_SIDE):
                word = field(vectors[k // 4], 32 * (k % 4) + 31, 32 * (k % 4))
                self.coarse[k // COARSE_SIDE][k % COARSE_SIDE] = (signed(word, 16),
                                                                 signed(word >> 16, 16))

    @staticmethod
    def section_bytes(beats, count):
        return [field(beats[k // 16], 8 * (k % 16) + 7, 8 * (k % 16)) for k in range(count)]


def staging(beats):
    """The 256 staging words as the loader leaves them, sections packed without gaps."""
    tile = Tile(beats)
    data = [0] * (8 * 256)
    flat = [value for row in tile.current for value in row]
    flat += [value for row in tile.window for value in row]
    for index, value in enumerate(flat):
        data[index] = value
    if tile.coarse_present:
        for j in range(COARSE_SIDE):
            for i in range(COARSE_SIDE):
                u, v = tile.coarse[j][i]
                word = (u & 0xFFFF) | ((v & 0xFFFF) << 16)
                for k in range(4):
                    data[COARSE_BASE + 4 * (COARSE_SIDE * j + i) + k] = (word >> (8 * k)) & 0xFF
    return [sum(data[8 * w + k] << (8 * k) for k in range(8)) for w in range(256)]


# ------------------------------------------------------------
# Initial flow
# ------------------------------------------------------------

def coarse_rows(index):
    """Coarse samples that surround tile row or column `index` (sample j sits at 2j - 1)."""
    if index % 2:
        return ((index + 1) // 2, (index + 1) // 2)
    return (index // 2, index // 2 + 1)


def initial_flow(coarse):
    """x0 on the 22x22 tile: twice the bilinear 2x upsampling, or zero."""
    flow = [[(0, 0)] * TILE_SIDE for _ in range(TILE_SIDE)]
    if coarse is None:
        return flow
    for y in range(TILE_SIDE):
        upper, lower = coarse_rows(y)
        for x in range(TILE_SIDE):
            left, right = coarse_rows(x)
            vector = []
            for part in range(2):
                column_left = coarse[upper][left][part] + coarse[lower][left][part]
                column_right = coarse[upper][right][part] + coarse[lower][right][part]
                vector.append(clamp((column_left + column_right + 1) >> 1, -32768, 32767))
            flow[y][x] = tuple(vector)
    return flow


def laplacian(flow, y, x, part):
    """4-neighbour Laplacian with Neumann edges, positive definite sign."""
    total = 0
    for ny, nx in ((y - 1, x), (y + 1, x), (y, x - 1), (y, x + 1)):
        if 0 <= ny < TILE_SIDE and 0 <= nx < TILE_SIDE:
            total += flow[y][x][part] - flow[ny][nx][part]
    return total


# ------------------------------------------------------------
# Warp
# ------------------------------------------------------------

def sample_position(position_u, position_v):
    """Clamped window position: column, row, fractions, and whether it was clamped."""
    clamped = not (0 <= position_u <= POSITION_MAX and 0 <= position_v <= POSITION_MAX)
    position_u = clamp(position_u, 0, POSITION_MAX)
    position_v = clamp(position_v, 0, POSITION_MAX)
    return position_u >> 8, position_v >> 8, position_u & 0xFF, position_v & 0xFF, clamped


def temporal(a, b, c, d, fraction_u, fraction_v, current):
    """Bilinear sample of a 2x2 patch, exact in Q8.16, minus the current pixel, in Q8.8."""
    top = 256 * a + (b - a) * fraction_u
    bottom = 256 * c + (d - c) * fraction_u
    warped = 256 * top + (bottom - top) * fraction_v
    return ((warped + 128) >> 8) - 256 * current


def half_toward_zero(value):
    return -((-value) >> 1) if value < 0 else value >> 1


def coefficients(gx, gy):
    """a11, a12, a22 of one pixel, positive semidefinite for every gradient pair.

    The diagonal is halved rounding up and the cross term toward zero, so that
    a11 * a22 >= a12 * a12. A gradient of -128 enters as -127, because
    (-128)^2 / 2 = 8192 would saturate a11 to 8191 and break that bound. The
    diagonal is at least 1.
    """
    cx = max(gx, -127)
    cy = max(gy, -127)
    a11 = max(1, (cx * cx + 1) >> 1)
    a22 = max(1, (cy * cy + 1) >> 1)
    a12 = clamp(half_toward_zero(cx * cy), -4096, 4095)
    return a11, a12, a22


def pixel_record(samples, fractions, current, gradients, flow, laplacians, smoothness):
    """Record fields of one pixel from its window samples and tile values."""
    a, b, c, d = samples
    gx, gy = gradients
    a11, a12, a22 = coefficients(gx, gy)
    difference = temporal(a, b, c, d, fractions[0], fractions[1], current)
    residual = []
    for gradient, laplacian_value in zip(gradients, laplacians):
        total = -gradient * difference - 2 * smoothness * laplacian_value
        residual.append(clamp((total + 256) >> 9, -8192, 8191))
    return {
        "a11": a11,
        "a12": a12,
        "a22": a22,
        "xu": flow[0],
        "xv": flow[1],
        "ru": residual[0],
        "rv": residual[1],
    }


# ------------------------------------------------------------
# Records
# ------------------------------------------------------------

def pixel_records(tile, smoothness):
    """Per-pixel record fields and the tile's clamp count."""
    current = tile.current
    window = tile.window
    flow = initial_flow(tile.coarse)
    records = [[None] * TILE_SIDE for _ in range(TILE_SIDE)]
    clamps = 0
    for y in range(TILE_SIDE):
        for x in range(TILE_SIDE):
            xc = clamp(x, 1, TILE_SIDE - 2)
            yc = clamp(y, 1, TILE_SIDE - 2)
            gx = (current[y][xc + 1] - current[y][xc - 1]) >> 1
            gy = (current[yc + 1][x] - current[yc - 1][x]) >> 1

            u0, v0 = flow[y][x]
            column, row, fraction_u, fraction_v, clamped = sample_position(
                256 * (x + MARGIN) + u0 - 256 * tile.dx, 256 * (y + MARGIN) + v0 - 256 * tile.dy)
            clamps += clamped
            samples = (window[row][column], window[row][column + 1],
                       window[row + 1][column], window[row + 1][column + 1])
            laplacians = (laplacian(flow, y, x, 0), laplacian(flow, y, x, 1))
            records[y][x] = pixel_record(samples, (fraction_u, fraction_v), current[y][x],
                                         (gx, gy), flow[y][x], laplacians, smoothness)
    return records, clamps


def record_bits(record):
    return ((record["a11"] & 0x1FFF)
            | (record["a12"] & 0x1FFF) << 13
            | (record["a22"] & 0x1FFF) << 26
            | (record["xu"] & 0xFFFF) << 39
            | (record["xv"] & 0xFFFF) << 55
            | (record["ru"] & 0x3FFF) << 71
            | (record["rv"] & 0x3FFF) << 85)


def load(beats, smoothness):
    """Lane words 0..241 and the clamp count of one tile packet."""
    tile = Tile(beats)
    records, clamps = pixel_records(tile, smoothness)
    words = []
    for y in range(TILE_SIDE):
        for pair in range(PAIRS):
            left = record_bits(records[y][2 * pair])
            right = record_bits(records[y][2 * pair + 1])
            words.append(left | right << 128)
    return {"words": words, "clamps": clamps, "tag": tile.tag, "level": tile.level}
