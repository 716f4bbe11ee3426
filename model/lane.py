# ============================================================
# lane.py
# Bit-exact model of one solver lane
# ============================================================

import numpy as np

from model import background
from model import divider

TILE_SIDE = 22
PAIRS = 11
WORDS = TILE_SIDE * PAIRS
ALL_ROWS = (1 << TILE_SIDE) - 1
KEPT_FIRST = 3
KEPT_SIDE = 16
TILE_FLOW = 4

R_MIN = -(1 << 13)
R_MAX = (1 << 13) - 1
X_MIN = -(1 << 15)
X_MAX = (1 << 15) - 1
P_LIMIT = 1 << 15
X_LIMIT = 1 << 17

ZERO = (0, 0)
ONE = (0x8000, 0)

SCALE_MIN = -2
SCALE_MAX = 15
SCALE_STEP = 4
SCALE_TARGET = 12

# Timeline, in cycles
START_TO_FIRST_SLOT = 5
SWEEP_TAIL = 28
DECISION_AFTER_LAST_SLOT = 27
UNLOAD_TO_HEADER = 1
UNLOAD_READS = 144
UNLOAD_TO_DONE = 149

# Record fields: name, lowest bit, width, signed
FIELDS = (
    ("a11", 0, 13, False),
    ("a12", 13, 13, True),
    ("a22", 26, 13, False),
    ("xu", 39, 16, True),
    ("xv", 55, 16, True),
    ("ru", 71, 14, True),
    ("rv", 85, 14, True),
    ("pu", 99, 14, True),
    ("pv", 113, 14, True),
)


# ------------------------------------------------------------
# Records and words
# ------------------------------------------------------------

def decode_record(record):
    fields = {}
    for name, low, width, is_signed in FIELDS:
        value = (record >> low) & ((1 << width) - 1)
        if is_signed and value >> (width - 1):
            value -= 1 << width
        fields[name] = value
    return fields


def encode_record(fields):
    record = 0
    for name, low, width, _ in FIELDS:
        record |= (int(fields[name]) & ((1 << width) - 1)) << low
    return record


def words_to_state(words):
    """22x22 arrays of every record field from the 242 tile memory words."""
    if len(words) < WORDS:
        raise ValueError("a tile needs %d words" % WORDS)
    state = {name: np.zeros((TILE_SIDE, TILE_SIDE), dtype=np.int64) for name, *_ in FIELDS}
    for y in range(TILE_SIDE):
        for m in range(PAIRS):
            word = int(words[PAIRS * y + m])
            for half in range(2):
                fields = decode_record((word >> (128 * half)) & ((1 << 128) - 1))
                for name in fields:
                    state[name][y, 2 * m + half] = fields[name]
    return state


def state_to_words(state):
    words = []
    for y in range(TILE_SIDE):
        for m in range(PAIRS):
            word = 0
            for half in range(2):
                fields = {name: state[name][y, 2 * m + half] for name, *_ in FIELDS}
                word |= encode_record(fields) << (128 * half)
            words.append(word)
    return words


# ------------------------------------------------------------
# Fixed-point arithmetic
# ------------------------------------------------------------

def saturate(values, low, high):
    return np.clip(values, low, high)


def scaled_product(values, step, fraction, limit):
    """Operand times a step float, rounded half up to 2^-fraction.

    The shift is sh = 15 - fraction - e. With sh <= 0 the result is the
    limit with the operand's sign. Otherwise the rounded product is
    clamped to +-limit, which changes no saturated update.
    """
    mantissa, exponent = step
    values = np.asarray(values, dtype=np.int64)
    if mantissa == 0:
        return np.zeros_like(values)
    shift = 15 - fraction - exponent
    if shift <= 0:
        return np.sign(values) * limit
    shift = min(shift, 50)
    product = values * mantissa
    rounded = (product + (1 << (shift - 1))) >> shift
    return np.clip(rounded, -limit, limit)


def float_multiply(first, second):
    """Product of two step floats, mantissa truncated."""
    if first[0] == 0 or second[0] == 0:
        return ZERO
    product = first[0] * second[0]
    if product >> 31:
        return product >> 16, first[1] + second[1] + 1
    return product >> 15, first[1] + second[1]


def eta_subtract(delta, product):
    """delta - product of two step floats, or None when not positive.

    The subtrahend is aligned to delta's exponent with four guard bits
    and truncated, and the 20-bit difference is normalized.
    """
    if delta is None:
        return None
    if product[0] == 0:
        return delta
    distance = delta[1] - product[1]
    if distance < 0:
        return None
    aligned = (product[0] << 4) >> distance if distance < 20 else 0
    difference = (delta[0] << 4) - aligned
    if difference <= 0:
        return None
    width = difference.bit_length()
    if width > 16:
        mantissa = difference >> (width - 16)
    else:
        mantissa = difference << (16 - width)
    return mantissa, delta[1] + width - 20


def rescale(values, change):
    """Stored residual or direction moved to a new scale.

    The scale rises by at most four places, with saturation, and falls by
    at most one, rounded down, because the magnitude has 13 bits.
    """
    values = np.asarray(values, dtype=np.int64)
    if change >= 0:
        return saturate(values << change, R_MIN, R_MAX)
    return values >> -change


def magnitude_bits(values):
    """Bits that the values need beside the sign bit."""
    values = np.asarray(values, dtype=np.int64)
    ored = int(np.bitwise_or.reduce((values ^ (values >> 63)).ravel(), initial=0))
    return ored.bit_length()


def next_scale(scale, width):
    """Scale of the next sweep from the magnitude bits of the last one."""
    change = min(SCALE_STEP, SCALE_TARGET - width)
    return max(SCALE_MIN, min(SCALE_MAX, scale + change))


def true_float(value, scale):
    """Step float of a stored-scale sum, in loader units."""
    if value <= 0:
        return None
    mantissa, exponent = divider.from_integer(int(value))
    return mantissa, exponent - 2 * scale


# ------------------------------------------------------------
# One sweep
# ------------------------------------------------------------

def shifted(field, dy, dx):
    """field[y + dy][x + dx], zero outside the tile."""
    out = np.zeros_like(field)
    ys = slice(max(0, -dy), TILE_SIDE - max(0, dy))
    xs = slice(max(0, -dx), TILE_SIDE - max(0, dx))
    ysrc = slice(max(0, dy), TILE_SIDE - max(0, -dy))
    xsrc = slice(max(0, dx), TILE_SIDE - max(0, -dx))
    out[ys, xs] = field[ysrc, xsrc]
    return out


def neighbour_masks(kept):
    """Edge existence (Neumann tile border) and kept neighbour rows."""
    index = np.arange(TILE_SIDE)
    has_left = np.broadcast_to(index[None, :] > 0, (TILE_SIDE, TILE_SIDE))
    has_right = np.broadcast_to(index[None, :] < TILE_SIDE - 1, (TILE_SIDE, TILE_SIDE))
    has_up = np.broadcast_to(index[:, None] > 0, (TILE_SIDE, TILE_SIDE))
    has_down = np.broadcast_to(index[:, None] < TILE_SIDE - 1, (TILE_SIDE, TILE_SIDE))
    kept_rows = np.broadcast_to(kept[:, None], (TILE_SIDE, TILE_SIDE))
    down_skipped = has_down & ~shifted(kept_rows.astype(np.int64), 1, 0).astype(bool)
    return has_left, has_right, has_up, has_down, kept_rows, down_skipped


def sweep(state, kept, smoothness, alpha, beta, scale, change):
    """One sweep over the kept rows. Returns the new state, gamma and delta sums.

    Residual and direction are read in the previous scale, moved by
    change, and written in scale.
    """
    has_left, has_right, has_up, has_down, kept_rows, down_skipped = neighbour_masks(kept)
    a11, a12, a22 = state["a11"], state["a12"], state["a22"]
    degree = (has_left.astype(np.int64) + has_right + has_up + has_down)
    r_old = {c: rescale(state["r" + c], change) for c in "uv"}
    p_old = {c: rescale(state["p" + c], change) for c in "uv"}

    # Search direction, zero in skipped rows
    p_new = {}
    for c in "uv":
        updated = saturate(r_old[c] + scaled_product(p_old[c], beta, 0, P_LIMIT),
                           R_MIN, R_MAX)
        p_new[c] = np.where(kept_rows, updated, 0)

    # Stencil s = M p
    stencil = {}
    for c in "uv":
        p = p_new[c]
        neighbours = (np.where(has_left, shifted(p, 0, -1), 0)
                      + np.where(has_right, shifted(p, 0, 1), 0)
                      + np.where(has_up, shifted(p, -1, 0), 0)
                      + np.where(has_down, shifted(p, 1, 0), 0))
        laplacian = degree * p - neighbours
        stencil[c] = smoothness * laplacian
    stencil["u"] = stencil["u"] + a11 * p_new["u"] + a12 * p_new["v"]
    stencil["v"] = stencil["v"] + a12 * p_new["u"] + a22 * p_new["v"]

    # Flow and residual
    new = dict(state)
    r_new = {}
    for c in "uv":
        x_next = saturate(state["x" + c] + scaled_product(p_new[c], alpha, 8 - scale, X_LIMIT),
                          X_MIN, X_MAX)
        r_next = saturate(r_old[c] - scaled_product(stencil[c], alpha, 0, P_LIMIT),
                          R_MIN, R_MAX)
        new["x" + c] = np.where(kept_rows, x_next, state["x" + c])
        new["r" + c] = np.where(kept_rows, r_next, state["r" + c])
        new["p" + c] = np.where(kept_rows, p_new[c], state["p" + c])
        r_new[c] = np.where(kept_rows, r_next, 0)

    # Dot products of the kept system
    ru, rv = r_new["u"], r_new["v"]
    gamma = int(np.sum(ru * ru + rv * rv))
    data_term = ru * (a11 * ru + a12 * rv) + rv * (a12 * ru + a22 * rv)
    edges = np.zeros_like(ru)
    for c in "uv":
        r = r_new[c]
        edges += np.where(has_left, (r - shifted(r, 0, -1)) ** 2, 0)
        edges += np.where(has_up, (r - shifted(r, -1, 0)) ** 2, 0)
        edges += np.where(down_skipped, r * r, 0)
    delta_terms = np.where(kept_rows, data_term + smoothness * edges, 0)
    delta = int(np.sum(delta_terms))
    width = magnitude_bits([ru, rv, p_new["u"], p_new["v"]])
    return new, gamma, delta, width


# ------------------------------------------------------------
# Tile
# ------------------------------------------------------------

class LaneConfig:
    """Configuration that a lane captures at start."""

    def __init__(self, iterations=50, smoothness=64, skip_k=10, skip_enable=1, threshold=16):
        self.iterations = iterations
        self.smoothness = smoothness
        self.skip_k = skip_k
        self.skip_enable = skip_enable
        self.threshold = threshold


class LaneResult:
    """Everything a lane leaves behind for one tile."""

    def __init__(self):
        self.words = []
        self.state = None
        self.flow = None
        self.beats = []
        self.iterations_run = 0
        self.restarts = 0
        self.skip_mask = 0
        self.turns = []
        self.sweeps = []
        self.first_beat = 0
        self.done = 0
        self.unload_start = 0


def header_beat(level, tag, iterations_run, restarts, skip_mask, clamps, lane):
    kept_mask = (skip_mask >> KEPT_FIRST) & 0xFFFF
    return (TILE_FLOW | (level & 3) << 4 | (tag & 0xFFFF) << 16
            | (iterations_run & 0xFF) << 32 | (restarts & 0xFF) << 40
            | kept_mask << 48 | (clamps & 0x1FF) << 64 | (lane & 3) << 76)


def flow_beats(state):
    beats = []
    rows = range(KEPT_FIRST, KEPT_FIRST + KEPT_SIDE)
    vectors = [(int(state["xu"][y, x]), int(state["xv"][y, x]))
               for y in rows for x in range(KEPT_FIRST, KEPT_FIRST + KEPT_SIDE)]
    for start in range(0, len(vectors), 4):
        word = 0
        for index, (u, v) in enumerate(vectors[start:start + 4]):
            word |= ((u & 0xFFFF) | (v & 0xFFFF) << 16) << (32 * index)
        beats.append(word)
    return beats


def run_tile(words, config, tag=0, level=0, clamps=0, lane=0):
    """Run one tile as the lane does, from the 242 words the loader wrote."""
    state = words_to_state(words)
    result = LaneResult()
    kept = np.ones(TILE_SIDE, dtype=bool)
    skip_mask = 0
    iterations_run = 0
    restarts = 0
    kind = "prime"
    alpha = ZERO
    beta = ZERO
    inverse = ZERO
    constant = ZERO
    detected = False
    scale = 0
    change = 0
    slot_start = START_TO_FIRST_SLOT
    end = config.iterations == 0
    if end:
        result.unload_start = slot_start - 4

    while not end:
        slots = PAIRS * int(np.sum(kept))
        sampled = (kind == "iterate" and config.skip_enable and not detected
                   and iterations_run + 1 == config.skip_k + 1)
        state_next, gamma_sum, delta_sum, width = sweep(state, kept, config.smoothness, alpha, beta,
                                                 scale, change)
        samples = []
        if sampled:
            for y in range(TILE_SIDE):
                for x in range(TILE_SIDE):
                    samples.append((y, int(state_next["xu"][y, x]), int(state_next["xv"][y, x])))
        state = state_next
        if kind == "iterate":
            iterations_run += 1
        result.sweeps.append({"kind": kind, "start": slot_start, "slots": slots,
                              "cycles": 4 * slots + SWEEP_TAIL, "scale": scale})

        # Turn
        gamma = true_float(gamma_sum, scale) or ZERO
        delta = true_float(delta_sum, scale)
        scale_next = next_scale(scale, width)
        if kind == "prime":
            eta = delta
            beta_next = ZERO
        else:
            eta = eta_subtract(delta, float_multiply(float_multiply(gamma, gamma), constant))
            beta_next = float_multiply(gamma, inverse)
        decision_cycle = slot_start + 4 * slots + DECISION_AFTER_LAST_SLOT - 4
        turn = {"kind": kind, "gamma": gamma, "gamma_sum": gamma_sum, "delta": delta,
                "delta_sum": delta_sum, "eta": eta, "beta": beta_next, "alpha": None,
                "decision": None, "cycle": decision_cycle}

        if kind == "iterate" and iterations_run == config.iterations:
            decision = "end"
        elif gamma_sum == 0:
            decision = "end"
        elif sampled and background.still_rows(samples, config.threshold) == ALL_ROWS:
            skip_mask = ALL_ROWS
            decision = "end"
        elif sampled and background.still_rows(samples, config.threshold) != 0:
            skip_mask = background.still_rows(samples, config.threshold)
            kept = np.array([not (skip_mask >> y) & 1 for y in range(TILE_SIDE)])
            decision = "prime"
        elif eta is None:
            decision = "end" if kind == "prime" else "restart"
        else:
            decision = "iterate"
        if sampled:
            detected = True

        if decision == "iterate":
            alpha = divider.quotient(*gamma, *eta)
            inverse = divider.quotient(*ONE, *gamma)
            constant = float_multiply(float_multiply(eta, inverse), inverse)
            beta = beta_next
            turn["alpha"] = alpha
            kind = "iterate"
        elif decision in ("prime", "restart"):
            if decision == "restart":
                restarts += 1
            alpha = ZERO
            beta = ZERO
            kind = "prime"
        turn["decision"] = decision
        turn["scale"] = scale_next
        result.turns.append(turn)
        change = scale_next - scale
        scale = scale_next
        slot_start += 4 * slots + SWEEP_TAIL
        if decision == "end":
            end = True
            result.unload_start = slot_start - 4

    result.state = state
    result.words = state_to_words(state)
    result.iterations_run = iterations_run
    result.restarts = restarts
    result.skip_mask = skip_mask
    result.flow = np.stack([state["xu"][KEPT_FIRST:KEPT_FIRST + KEPT_SIDE,
                                        KEPT_FIRST:KEPT_FIRST + KEPT_SIDE],
                            state["xv"][KEPT_FIRST:KEPT_FIRST + KEPT_SIDE,
                                        KEPT_FIRST:KEPT_FIRST + KEPT_SIDE]], axis=-1)
    result.beats = [header_beat(level, tag, iterations_run, restarts, skip_mask, clamps, lane)]
    result.beats += flow_beats(state)
    result.first_beat = result.unload_start + UNLOAD_TO_HEADER
    result.done = result.unload_start + UNLOAD_TO_DONE
    return result
